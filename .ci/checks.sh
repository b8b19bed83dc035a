#!/usr/bin/env bash
# Every CI check in turn; a check that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

report() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED, last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    "$@" > "build/ci/$name.log" 2>&1
    report "$name" $?
}

# installed tools
check tools bash tools/require_tools.sh

# microcode image and its assembler
check ucode bash tests/ucode_check.sh

# revision B0's copy of the sources, and its program image against its sources
check b0-src make b0-src
check ucode-b0 bash tests/ucode_check.sh build/b0/src

# lock, design.json, bench, coverage and mutants on revision B0's sources, beside the layout
# steps
echo "=== function: signoff run signoff/mvp_b0.toml --only lock,design,bench,coverage,mutants (in the background)"
signoff run signoff/mvp_b0.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_job=$!

# synthesis, floorplan, scan swap and global placement of revision B0
check place make b0-place

# placed design against the floorplan and scan targets, and the check's bad case
check floorplan make b0-check-floorplan
check floorplan-bad make check-floorplan-bad

# last netlist of the flow against the RTL
check equivalence make b0-place-equivalence

# scan chains flushed in simulation, SLVT share, four-state reset, with their bad cases
# (the placed netlist and the chain list of placement; the clock tree stage re-stitches later)
check scan-flush make scan-flush SCAN_NETLIST=build/b0/flow/3_place.v SCAN_CHAINS=build/b0/flow/scan_chains.txt \
    CHECKS_DIR=build/b0/checks
check scan-flush-bad make scan-flush-bad SCAN_NETLIST=build/b0/flow/3_place.v SCAN_CHAINS=build/b0/flow/scan_chains.txt \
    CHECKS_DIR=build/b0/checks
check slvt make slvt SLVT_NETLIST=build/b0/flow/3_place.v CHECKS_DIR=build/b0/checks
check slvt-bad make slvt-bad
check reset-x make reset-x RESET_RTL=build/b0/src/rtl CHECKS_DIR=build/b0/checks
check reset-x-bad make reset-x-bad
check utilization make b0-utilization

# every bench run in the four-state simulator, with its bad cases on the frozen RTL: a
# gather crossbar reading the wrong bit, and an inverted left-column availability
check bench-4state make bench-4state DESIGN=build/b0/design.json CHECKS_DIR=build/b0/checks
check bench-4state-bad make bench-4state-bad
check bench-zorder-bad make bench-zorder-bad

# the AVC cases failing on the metal ECO's RTL and programs
check bench-metal make b0-bench-metal

# the short core resets failing without the reset-window patches of the assertions
check reset-bad make b0-reset-bad
check fast-reset-bad make fast-reset-bad
check lp-reset-bad make lp-reset-bad

# the 1 GHz grade: its copy's design file and bench in the sign-off command, its flow
# through global placement and the early sign-off check on its placed DEF (both in the
# background), its bench in the four-state simulator, the placed netlist against its RTL,
# its starting utilization and the path-group report, and its power-up from random start
# states, with their bad cases
check fast-src make fast-src
echo "=== fast-function: signoff run signoff/mvp_fast.toml --only lock,design,bench (in the background)"
signoff run signoff/mvp_fast.toml --only lock,design,bench --out build/signoff/ci-fast > build/ci/fast-function.log 2>&1 &
fast_function_job=$!
check fast-place make fast-place
echo "=== fast-early: make fast-early (in the background)"
make fast-early > build/ci/fast-early.log 2>&1 &
fast_early_job=$!
check fast-utilization make fast-utilization
check fast-utilization-bad make fast-utilization-bad
check fast-equivalence make fast-place-equivalence
check path-groups-bad make path-groups-bad
check fast-bench make bench-4state DESIGN=build/fast/design.json CHECKS_DIR=build/fast/checks
check fast-power-up make fast-power-up
check fast-power-up-bad make fast-power-up-bad

# the low-power revision: its copy's design file and bench in the sign-off command, its flow
# through global placement and the early sign-off check on its placed DEF (both in the
# background), its bench in the four-state simulator, the placed netlist against its RTL,
# its starting utilization, its macro clock pins behind their own gates, the enable paths
# of its new gates, and the workload's macro activity on its gated clocks, with bad cases
check lp-src make lp-src
echo "=== lp-function: signoff run signoff/mvp_lp.toml --only lock,design,bench (in the background)"
signoff run signoff/mvp_lp.toml --only lock,design,bench --out build/signoff/ci-lp > build/ci/lp-function.log 2>&1 &
lp_function_job=$!
check lp-place make lp-place
echo "=== lp-early: make lp-early (in the background)"
make lp-early > build/ci/lp-early.log 2>&1 &
lp_early_job=$!
check lp-utilization make lp-utilization
check lp-utilization-bad make lp-utilization-bad
check lp-macro-gates make lp-macro-gates MACRO_GATES_DB=build/lp/flow/3_place.odb
check lp-macro-gates-bad make lp-macro-gates-bad
check lp-enable-paths make lp-enable-paths
check lp-equivalence make lp-place-equivalence
check lp-bench make bench-4state DESIGN=build/lp/design.json CHECKS_DIR=build/lp/checks
check lp-activity-bad make activity-gated-bad ACTIVITY_NETLIST_lp=build/lp/synth/mvp_top.v

# constraints and taps on the placed DEF
check early make b0-early

wait "$function_job"
report function $?
tail -n 5 build/ci/function.log

wait "$fast_function_job"
report fast-function $?
tail -n 5 build/ci/fast-function.log
wait "$fast_early_job"
report fast-early $?
tail -n 5 build/ci/fast-early.log
wait "$lp_function_job"
report lp-function $?
tail -n 5 build/ci/lp-function.log
wait "$lp_early_job"
report lp-early $?
tail -n 5 build/ci/lp-early.log

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
