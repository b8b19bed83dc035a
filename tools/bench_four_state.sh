#!/usr/bin/env bash
# Testbench runs of a design file in the four-state simulator:
# bench_four_state.sh [DESIGN_JSON [WORK_DIR [JOBS]]]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-design.json}
work=${2:-build/checks/bench_4state}
jobs=${3:-${BENCH_JOBS:-4}}
runs=${BENCH_RUNS:-}
[ -f "$design" ] || { echo "bench-4state FAIL: $design is missing"; exit 1; }
design=$(realpath "$design")
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "bench-4state FAIL: job count '$jobs' is not a number"; exit 1; }

# Arguments, data links and runs from the design file
rm -f "$work"/*.log "$work"/*.result "$work"/sources.f "$work"/runs.txt "$work"/data.txt "$work"/setup.txt
python3 tools/bench_setup.py "$design" "$work" "$runs" > "$work/setup.txt" 2>&1
if [ $? -ne 0 ]; then
    echo "bench-4state FAIL: cannot read $design: $(tail -n 1 "$work/setup.txt")"
    exit 1
fi
limit=${BENCH_TIMEOUT:-$(sed -n 's/^timeout //p' "$work/setup.txt")}

# One run in its own folder
run_one() {
    local label=$1 plusargs=$2
    local folder=$work/$label log=$work/$label.log
    local source place start status seconds verdict
    rm -rf "$folder"
    mkdir -p "$folder"
    while read -r source place; do
        mkdir -p "$folder/$(dirname "$place")"
        ln -s "$source" "$folder/$place"
    done < "$work/data.txt"

    # Each simulation builds and runs on one thread so that the job count bounds the load.
    start=$EPOCHREALTIME
    ( cd "$folder" && exec timeout -k 10 "$limit" poppy sim --threads 1 --build-threads 1 -f "$work/sources.f" $plusargs ) \
        > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "PASS $seconds" > "$work/$label.result"
        return
    fi
    local reason
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        reason="timed out after $limit s"
    elif [ -z "$verdict" ]; then
        reason="no verdict, simulator exit $status"
    else
        reason="$verdict, simulator exit $status"
    fi
    local first
    first=$(grep -m 1 -E '^(ERROR|Error|error|%Error|Fatal|FATAL)|[Aa]ssertion' "$log")
    [ -n "$first" ] && reason="$reason: $first"
    echo "FAIL $seconds $reason" > "$work/$label.result"
}

# Runs, at most $jobs at a time
total=0
while IFS=$'\t' read -r label plusargs command; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$label" "$command" &
    total=$((total + 1))
done < "$work/runs.txt"
wait

# Report in the order of the design file
passed=0
failures=()
reasons=()
while IFS=$'\t' read -r label plusargs command; do
    result=$(cat "$work/$label.result" 2>/dev/null)
    read -r verdict seconds reason <<< "$result"
    if [ "$verdict" = "PASS" ]; then
        passed=$((passed + 1))
        echo "bench-4state PASS $plusargs ($seconds s)"
    else
        [ -n "$result" ] || reason="no result"
        echo "bench-4state FAIL $plusargs (${seconds:-?} s)"
        failures+=("$plusargs")
        reasons+=("bench-4state: $plusargs: $reason, see $work/$label.log")
    fi
done < "$work/runs.txt"

[ ${#reasons[@]} -eq 0 ] || printf '%s\n' "${reasons[@]}"
if [ ${#failures[@]} -eq 0 ] && [ $passed -eq "$total" ] && [ "$total" -gt 0 ]; then
    echo "bench-4state PASS: $passed of $total runs"
    exit 0
fi
echo "bench-4state FAIL: $((total - passed)) of $total runs failed ($(IFS=,; echo "${failures[*]}" | sed 's/,/, /g'))"
exit 1
