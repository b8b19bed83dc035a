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
python3 - "$design" "$work" "$runs" > "$work/setup.txt" 2>&1 <<'EOF'
import json
import os
import re
import sys

design_path, work, wanted = sys.argv[1:4]
with open(design_path) as handle:
    design = json.load(handle)
bench = design.get("bench")
if not bench:
    sys.exit(f"{design_path} has no bench section")
for key in ("top", "files", "plusargs"):
    if not bench.get(key):
        sys.exit(f"{design_path} has no bench {key}")

missing = [path for path in design["files"] + bench["files"] + bench.get("data", [])
           if not os.path.isfile(path)]
missing += [path for path in design.get("inc", []) + bench.get("inc", []) if not os.path.isdir(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))

# sources
arguments = ["--timescale", bench.get("timescale", "1ns/1ps")]
for folder in design.get("inc", []) + bench.get("inc", []):
    arguments += ["-I", os.path.abspath(folder)]
arguments += [os.path.abspath(path) for path in design["files"] + bench["files"]]
arguments += ["--top", bench["top"]]
with open(os.path.join(work, "sources.f"), "w") as handle:
    handle.write("\n".join(arguments) + "\n")

# The bench opens its data files by a path relative to the working folder, so each
# file is linked under every path that a bench source quotes for it. A file that no
# source names is linked under its own path.
texts = []
headers = [os.path.join(folder, name) for folder in bench.get("inc", []) for name in sorted(os.listdir(folder))
           if name.endswith((".sv", ".svh", ".v", ".vh"))]
for path in bench["files"] + headers:
    with open(path, errors="replace") as handle:
        texts.append(handle.read())
with open(os.path.join(work, "data.txt"), "w") as handle:
    for path in bench.get("data", []):
        name = os.path.basename(path)
        quoted = set()
        for text in texts:
            quoted.update(re.findall(r'"([^"\s]*' + re.escape(name) + r')"', text))
        quoted = {place for place in quoted if place == name or place.endswith("/" + name)}
        for place in sorted(quoted) or [os.path.normpath(path)]:
            if os.path.isabs(place) or place.startswith(".."):
                sys.exit(f"the bench reads {place}, which cannot be placed in a run folder")
            handle.write(f"{os.path.abspath(path)} {place}\n")

# runs, with the clock period unless a run sets its own
period = design.get("clocks", [{}])[0].get("period_ns")
selected = set(wanted.replace(",", " ").split())
chosen = []
tests = set()
for plusargs in bench["plusargs"]:
    words = plusargs.split()
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
    tests.add(test)
    if selected and test not in selected:
        continue
    label = "_".join(word.lstrip("+").replace("=", "") if not word.startswith("+test=") else test
                     for word in words)
    label = re.sub(r"[^A-Za-z0-9_.-]", "_", label)
    extra = f" +period_ns={period}" if period and "+period_ns=" not in plusargs else ""
    chosen.append(f"{label}\t{plusargs}\t{plusargs}{extra}")
if selected - tests:
    sys.exit("no run named " + " ".join(sorted(selected - tests)))
with open(os.path.join(work, "runs.txt"), "w") as handle:
    handle.write("\n".join(chosen) + "\n")
print(f"timeout {int(bench.get('seconds', 30)) * 10}")
EOF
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
