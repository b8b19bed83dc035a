#!/usr/bin/env bash
# Four-state power-on reset run of the RTL: reset_x.sh RTL_DIR WORK_DIR
set -uo pipefail
rtl=$1
work=$2
mkdir -p "$work"
log=$work/reset_x.log

for file in "$rtl/files.f" tests/reset_x/reset_x_tb.sv; do
    [ -f "$file" ] || { echo "reset-x FAIL: $file is missing"; exit 1; }
done

# poppy simulates in four states by default. The RTL's models stand in for the clock
# gate and the SRAM macros.
start=$(date +%s)
timeout 300 poppy sim --timescale 1ns/1ps -I "$rtl" -F "$rtl/files.f" "$rtl"/models/*.sv \
    tests/reset_x/reset_x_tb.sv --top reset_x_tb > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^reset-x: ' "$log"
verdict=$(grep -E '^reset-x (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
    echo "reset-x FAIL: the simulation timed out after $seconds s, see $log"
    exit 1
elif [ -z "$verdict" ]; then
    tail -n 20 "$log"
    echo "reset-x FAIL: no verdict (simulator exit $status), see $log"
    exit 1
fi
echo "$verdict ($seconds s)"
[ $status -eq 0 ] && [[ $verdict == "reset-x PASS"* ]]
