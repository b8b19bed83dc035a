#!/usr/bin/env bash
# Macro and clock-gate activity of the workload run in poppy:
# activity.sh DESIGN_JSON NETLIST TABLE WORK_DIR [SIGNOFF_ACTIVITY]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 4 ] || { echo "activity FAIL: usage: activity.sh DESIGN_JSON NETLIST TABLE WORK_DIR [SIGNOFF_ACTIVITY]"; exit 1; }
# paths as seen from the repository, where the design file's paths start
here() { realpath -sm --relative-to="$root" "$1"; }
design=$(here "$1")
netlist=$(here "$2")
table=$(here "$3")
work=$(here "$4")
signoff_activity=${5:+$(here "$5")}
threads=${ACTIVITY_THREADS:-1}
cd "$root"
rm -f "$table"

[[ $threads =~ ^[1-4]$ ]] || { echo "activity FAIL: thread count '$threads' is not 1 to 4"; exit 1; }
for file in "$design" "$netlist" $signoff_activity; do
    [ -f "$file" ] || { echo "activity FAIL: $file is missing"; exit 1; }
done
mkdir -p "$work" "$(dirname "$table")"
work=$(cd "$work" && pwd)
rm -rf "$work/run" "$work"/*.log "$work"/*.txt "$work"/*.f

# Macro counters in the models, or in the wrappers where a macro clock pin is fed by anything
# but its module's clk: a gated pin sees accesses only. ACTIVITY_COUNTERS overrides the choice.
counters=${ACTIVITY_COUNTERS:-$(python3 - "$design" 2>&1 <<'EOF'
import json, re, sys
gated = False
for path in json.load(open(sys.argv[1]))["files"]:
    for body in re.findall(r"\bfake\w+\s+\w+\s*\((.*?)\);", open(path).read(), re.S):
        gated |= any(net != "clk" for net in re.findall(r"\.[wr]?clk\s*\(\s*(\w+)\s*\)", body))
print("wrappers" if gated else "models")
EOF
)}
case $counters in
    models|wrappers) ;;
    *) echo "activity FAIL: macro counters '$(tail -n 1 <<< "$counters")', not models or wrappers"; exit 1 ;;
esac

# Sources, data links and the workload run from the design file, with the counters and their top
python3 tools/bench_setup.py "$design" "$work" workload --extra tests/activity/mvp_activity_monitor.sv \
    --extra tests/activity/mvp_activity_$counters.sv --extra tests/activity/mvp_activity_top.sv \
    --top mvp_activity_top > "$work/setup.txt" 2>&1
if [ $? -ne 0 ] || [ "$(wc -l < "$work/runs.txt")" -ne 1 ]; then
    echo "activity FAIL: no single workload run in $design: $(tail -n 1 "$work/setup.txt")"
    exit 1
fi
plusargs=$(cut -f 3 "$work/runs.txt")
run="$(sed -n 's/^bench //p' "$work/setup.txt") $plusargs"
sources=$(sed -n 's/^sources //p' "$work/setup.txt")
limit=$(sed -n 's/^timeout //p' "$work/setup.txt")

mkdir -p "$work/run"
while read -r source place; do
    mkdir -p "$work/run/$(dirname "$place")"
    ln -s "$source" "$work/run/$place"
done < "$work/data.txt"

# Simulation
start=$EPOCHREALTIME
( cd "$work/run" && exec timeout -k 10 "$limit" poppy sim --threads "$threads" --build-threads "$threads" \
    -f "$work/sources.f" $plusargs ) > "$work/run.log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
if [ $status -ne 0 ]; then
    echo "activity FAIL: $run: simulator exit $status after $seconds s, see $work/run.log"
    exit 1
fi
grep '^ACTIVITY ' "$work/run.log" > "$work/counts.txt"
echo "activity: $run: $(grep -c '^ACTIVITY ' "$work/counts.txt") count lines in $seconds s, macro counters in the $counters"

# Table
python3 scripts/activity_table.py --counts "$work/counts.txt" --log "$work/run.log" --netlist "$netlist" \
    --output "$table" --run "$run" --sources "$sources" --simulator "$(poppy --version 2>&1 | head -n 1)" \
    ${signoff_activity:+--activity "$signoff_activity"} > "$work/table.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 1 "$work/table.log"
    exit 1
fi
echo "activity: $table written"
