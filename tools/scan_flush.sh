#!/usr/bin/env bash
# Scan shift of a stitched netlist in the simulator: scan_flush.sh NETLIST CHAIN_LIST WORK_DIR [THREADS]
set -uo pipefail
netlist=$1
chains=$2
work=$3
threads=${4:-2}
mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/expect.txt "$work"/cycles.txt "$work"/scan_flush.log

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    rtl/models/fakeram_256x128.sv
    rtl/models/fakeram_256x64.sv
    rtl/models/fakeram7_256x32.sv
    rtl/models/fakeregfile_128x64.sv
)
for file in "$netlist" "$chains" "${models[@]}" tests/scan_flush/scan_flush_tb.sv; do
    [ -f "$file" ] || { echo "scan-flush FAIL: $file is missing"; exit 1; }
done

# Chains traced in the netlist
if ! python3 scripts/scan_flush.py prepare --netlist "$netlist" --chains "$chains" \
        --output "$work/netlist.v" --expect "$work/expect.txt" --cycles "$work/cycles.txt"; then
    echo "scan-flush FAIL: the netlist or the chain list could not be read"
    exit 1
fi

# Shift
start=$(date +%s)
timeout 300 poppy sim --threads "$threads" -nospecify --timescale 1ns/1ps "$work/netlist.v" "${models[@]}" \
    tests/scan_flush/scan_flush_tb.sv --top scan_flush_tb +cycles="$(cat "$work/cycles.txt")" \
    > "$work/scan_flush.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    grep -v '^shift ' "$work/scan_flush.log" | tail -n 20
    [ $status -eq 124 ] && echo "scan-flush FAIL: the simulation timed out after $seconds s" \
                        || echo "scan-flush FAIL: the simulator stopped with exit $status, see $work/scan_flush.log"
    exit 1
fi
echo "scan-flush: simulated in $seconds s"

# Verdict
python3 scripts/scan_flush.py judge --expect "$work/expect.txt" --log "$work/scan_flush.log"
