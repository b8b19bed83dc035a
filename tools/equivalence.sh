#!/usr/bin/env bash
# Placed netlist against the RTL: equivalence.sh FILE_LIST NETLIST STAGES_DIR OUT_DIR THREADS
set -euo pipefail

# eqcheck refuses paths through a symbolic link (build/ is one), so every path is resolved.
file_list=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
threads=${5:-4}

# eqcheck also refuses inputs in its working folder, so they go one folder below it.
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
rm -f "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log

# Libraries as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# Reference
# The RTL ties scan_out low and the netlist drives it from the chains, so the port is
# compared on neither side.
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done
gatesyn ref --top mvp_top "${lib_options[@]}" --remove-port scan_out \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" \
    -I "$(dirname "$file_list")" -F "$file_list"

# Netlist without scan_out
python3 - "$netlist" "$inputs/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+mvp_top\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("netlist: mvp_top has no port scan_out")
ports.remove("scan_out")
text = text[:header.start()] + "module mvp_top (" + ",\n    ".join(ports) + ");" + text[header.end():]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("netlist: no single declaration of the output scan_out")
open(sys.argv[2], "w").write(text)
EOF

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: mvp_top
verilog_design2_top: mvp_top
liberty_files: [${quoted%, }]

# clk_lite is no port. It comes from an ICG cell on clk in both designs, which is
# compared as a library cell, so clk is the only clock and the control rule stays on.
clock: [clk]

# Loosened: the netlist names each register bit apart and synthesis removed 288 bits
# that nothing reads, so registers are matched through the synthesis stages, not by name.
mode: replace
hints: ['$stages']

# Loosened: the reference holds the word-level cells of gatesyn ref.
coarse_cells: true

# Loosened: scan shift is out of scope here, so the chains stay in functional mode.
constants: {scan_en: 0}

# The reference has x defaults in a few case statements; the netlist must agree for any value.
golden_x: free

threads: $threads
budget_wall_s: 600
budget_rss_gb: 8
report_json: report.json
log_file: eqcheck.log
EOF

# Any exit but 0 fails, 2 (no answer) included.
cd "$work"
status=0
timeout 660 eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "equivalence: eqcheck exited $status" >&2
    exit 1
fi
