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

# Sources, data links and plusargs from the design file, with the counters and their top
python3 - "$design" "$work" > "$work/setup.txt" 2>&1 <<'EOF'
import json
import os
import re
import sys

design_path, work = sys.argv[1:3]
with open(design_path) as handle:
    design = json.load(handle)
bench = design["bench"]
files = design["files"] + bench["files"]
folders = design.get("inc", []) + bench.get("inc", [])
missing = [path for path in files + bench.get("data", []) if not os.path.isfile(path)]
missing += [path for path in folders if not os.path.isdir(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))
workload = next((plusargs for plusargs in bench["plusargs"] if plusargs.split()[0] == "+test=workload"), None)
if workload is None:
    sys.exit(f"{design_path} has no workload run")

arguments = ["--timescale", bench.get("timescale", "1ns/1ps")]
for folder in folders:
    arguments += ["-I", os.path.abspath(folder)]
arguments += [os.path.abspath(path) for path in files]
arguments += [os.path.abspath("tests/activity/mvp_activity_monitor.sv"),
              os.path.abspath("tests/activity/mvp_activity_top.sv"), "--top", "mvp_activity_top"]
with open(os.path.join(work, "sources.f"), "w") as handle:
    handle.write("\n".join(arguments) + "\n")

# The bench opens its data by the paths that its sources quote, relative to the run folder.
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
            handle.write(f"{os.path.abspath(path)} {place}\n")

period = design.get("clocks", [{}])[0].get("period_ns")
if period and "+period_ns=" not in workload:
    workload += f" +period_ns={period}"
sources = os.path.commonpath([os.path.dirname(path) for path in files])
print(f"run {bench['top']} {workload}")
print(f"plusargs {workload}")
print(f"sources {sources}")
print(f"timeout {int(bench.get('seconds', 30)) * 10}")
EOF
if [ $? -ne 0 ]; then
    echo "activity FAIL: cannot read $design: $(tail -n 1 "$work/setup.txt")"
    exit 1
fi
run=$(sed -n 's/^run //p' "$work/setup.txt")
plusargs=$(sed -n 's/^plusargs //p' "$work/setup.txt")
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
echo "activity: $run: $(grep -c '^ACTIVITY ' "$work/counts.txt") count lines in $seconds s"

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
