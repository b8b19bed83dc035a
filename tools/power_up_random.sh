#!/usr/bin/env bash
# Power-up from random start states in the four-state simulator:
# power_up_random.sh DESIGN_JSON WORK_DIR [JOBS]
set -uo pipefail
design=${1:?usage: power_up_random.sh DESIGN_JSON WORK_DIR [JOBS]}
work=${2:?usage: power_up_random.sh DESIGN_JSON WORK_DIR [JOBS]}
jobs=${3:-${BENCH_JOBS:-4}}
seeds=${POWER_UP_SEEDS:-$(seq -s ' ' 1 36)}   # start seeds, 1 to 36 unless named
[ -f tools/bench_setup.py ] || { echo "power-up FAIL: run it from the project's root"; exit 1; }
[ -f "$design" ] || { echo "power-up FAIL: $design is missing"; exit 1; }
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "power-up FAIL: job count '$jobs' is not a number"; exit 1; }
[ -n "${seeds// /}" ] || { echo "power-up FAIL: no seeds"; exit 1; }
design=$(realpath "$design")
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Sources and data links of the bench, the block's top and the clock period
rm -rf "$work"/seed_* "$work"/*.log "$work"/*.result
python3 tools/bench_setup.py "$design" "$work" > "$work/setup.txt" 2>&1
if [ $? -ne 0 ]; then
    echo "power-up FAIL: cannot read $design: $(tail -n 1 "$work/setup.txt")"
    exit 1
fi
limit=${BENCH_TIMEOUT:-$(sed -n 's/^timeout //p' "$work/setup.txt")}
read -r top period < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"], design.get("clocks", [{}])[0].get("period_ns", 1.0))' "$design")

# One seed draws the block's start state and the reset length alike. poppy starts the
# named module's flops and memories from random two-state values and keeps the bench in
# four states.
run_one() {
    local seed=$1
    local folder=$work/seed_$seed log=$work/seed_$seed.log
    local source place status hold verdict reason fired
    mkdir -p "$folder"
    while read -r source place; do
        mkdir -p "$folder/$(dirname "$place")"
        ln -s "$source" "$folder/$place"
    done < "$work/data.txt"

    ( cd "$folder" && exec timeout -k 10 "$limit" poppy sim --threads 1 --build-threads 1 \
        -f "$work/sources.f" --two-state=random:"$seed" --two-state-module "$top" \
        +test=power_up_idle +seed="$seed" +period_ns="$period" ) > "$log" 2>&1
    status=$?

    hold=$(sed -n 's/^both resets held for \([0-9]*\) cycles$/\1/p' "$log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)

    # Every assertion that fired: name, count and the first clock edge, counted from 1.
    # The simulator reports times in ps.
    fired=$(awk -v period="$period" '
        /\[ProcAssertFail\]/ { pending = 1; next }
        pending && /Scope:/ {
            pending = 0
            name = $NF
            sub(/^mvp_tb\.dut\./, "", name)
            edge = int($2 / (period * 1000) + 0.5)
            if (!(name in count)) { order[++names] = name; first[name] = edge }
            count[name]++
        }
        END {
            for (i = 1; i <= names; i++)
                printf "%s%s x%d from edge %d", (i > 1 ? ", " : ""), order[i], count[order[i]], first[order[i]]
        }' "$log")

    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        reason="timed out after $limit s"
    elif [ $status -gt 1 ]; then
        reason="crashed, simulator exit $status"
    elif [ -z "$verdict" ]; then
        reason="no verdict, simulator exit $status"
    elif [ -n "$fired" ]; then
        reason="assertions: $fired"
    elif [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        reason="$verdict, simulator exit $status: $(grep -m 1 -E '^(ERROR|Error|%Error|Fatal|FATAL)' "$log")"
    else
        echo "PASS ${hold:-?}" > "$work/seed_$seed.result"
        return
    fi
    echo "FAIL ${hold:-?} $reason" > "$work/seed_$seed.result"
}

# Seeds, at most $jobs at a time
for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$seed" &
done
wait

# Report in the order of the seeds
total=0
failed=()
for seed in $seeds; do
    total=$((total + 1))
    verdict="" hold="" reason=""
    [ -f "$work/seed_$seed.result" ] && read -r verdict hold reason < "$work/seed_$seed.result"
    if [ "$verdict" = "PASS" ]; then
        echo "power-up PASS seed $seed (resets held $hold cycles)"
    else
        echo "power-up FAIL seed $seed (resets held ${hold:-?} cycles): ${reason:-no result}, see $work/seed_$seed.log"
        failed+=("$seed")
    fi
done

if [ ${#failed[@]} -eq 0 ]; then
    echo "power-up PASS: $total of $total start states"
    exit 0
fi
echo "power-up FAIL: ${#failed[@]} of $total start states failed (seeds ${failed[*]})"
exit 1
