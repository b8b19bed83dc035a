# Testbench runs of a design file in poppy, four-state, beside the two-state sign-off bench

CHECKS_DIR ?= build/checks
DESIGN ?= design.json
BENCH_JOBS ?= 4
BENCH_RUNS ?=
BENCH_BAD_RUNS ?= workload neighbours
export BENCH_RUNS

.PHONY: bench-4state bench-4state-bad bench-zorder-bad power-up

bench-4state:
	@bash tools/bench_four_state.sh $(DESIGN) $(CHECKS_DIR)/bench_4state $(BENCH_JOBS)

# Power-up from random start states: both resets low for 8 to 47 cycles, then idle with the
# assertions on, from each of 36 start seeds
power-up:
	@bash tools/power_up_random.sh $(DESIGN) $(CHECKS_DIR)/power_up $(BENCH_JOBS)

# The gather crossbar takes a lane's intra flag from the LT1 bit, so the candidate
# lists differ from the model's.
bench-4state-bad:
	@rm -rf $(CHECKS_DIR)/bench_4state_bad
	@mkdir -p $(CHECKS_DIR)/bench_4state_bad
	@cp -r rtl $(CHECKS_DIR)/bench_4state_bad/rtl
	@patch -s -p0 -d $(CHECKS_DIR)/bench_4state_bad < tests/cases/bench_gather_wrong_bit.patch || \
	    { echo "bench-4state-bad: the patch no longer applies to rtl/"; exit 1; }
	@python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	    move = lambda path: folder + path[3:] if path.startswith("rtl/") else path; \
	    design["files"] = [move(path) for path in design["files"]]; \
	    design["inc"] = [folder if path == "rtl" else path for path in design["inc"]]; \
	    design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(DESIGN) $(CHECKS_DIR)/bench_4state_bad/rtl $(CHECKS_DIR)/bench_4state_bad/design.json
	@if BENCH_RUNS="$(BENCH_BAD_RUNS)" bash tools/bench_four_state.sh $(CHECKS_DIR)/bench_4state_bad/design.json \
	        $(CHECKS_DIR)/bench_4state_bad/work $(BENCH_JOBS) > $(CHECKS_DIR)/bench_4state_bad/result.txt 2>&1; then \
	    cat $(CHECKS_DIR)/bench_4state_bad/result.txt; \
	    echo "bench-4state-bad: the check passed RTL whose gather crossbar reads the wrong intra bit"; exit 1; \
	fi
	@grep -E '^bench-4state' $(CHECKS_DIR)/bench_4state_bad/result.txt
	@grep -q '^bench-4state: +test=workload: BENCH FAIL, .*result [0-9]*: expected [0-9a-f]*, seen' \
	        $(CHECKS_DIR)/bench_4state_bad/result.txt && \
	    grep -q '^bench-4state FAIL: [0-9]* of [0-9]* runs failed' $(CHECKS_DIR)/bench_4state_bad/result.txt && \
	    echo "bench-4state-bad: failed as expected"

# The gather's left-column availability with its z-order comparison inverted, for every
# left-column code and then for LEFT_4 alone. Each patch names the z-order case that must see
# a result other than the model's.
ZORDER_BAD_CASES ?= bench_left_zorder_inverted:zorder_hevc_program \
    bench_left4_zorder_inverted:zorder_av1_own_program_ctu_16

bench-zorder-bad:
	@rm -rf $(CHECKS_DIR)/bench_zorder_bad
	@for entry in $(ZORDER_BAD_CASES); do \
	    name=$${entry%%:*}; expected=$${entry#*:}; folder=$(CHECKS_DIR)/bench_zorder_bad/$$name; \
	    mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    patch -s -p0 -d $$folder < tests/cases/$$name.patch || \
	        { echo "bench-zorder-bad: tests/cases/$$name.patch no longer applies to rtl/"; exit 1; }; \
	    python3 -c 'import json, sys; \
	        design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	        move = lambda path: folder + path[3:] if path.startswith("rtl/") else path; \
	        design["files"] = [move(path) for path in design["files"]]; \
	        design["inc"] = [folder if path == "rtl" else path for path in design["inc"]]; \
	        design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	        design["bench"]["plusargs"] = ["+test=zorder"]; \
	        json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	        $(DESIGN) $$folder/rtl $$folder/design.json || exit 1; \
	    if BENCH_RUNS= bash tools/bench_four_state.sh $$folder/design.json $$folder/work $(BENCH_JOBS) \
	            > $$folder/result.txt 2>&1; then \
	        cat $$folder/result.txt; \
	        echo "bench-zorder-bad: the z-order cases passed RTL with tests/cases/$$name.patch"; exit 1; \
	    fi; \
	    grep -E '^bench-4state' $$folder/result.txt; \
	    grep -q '^bench-4state: +test=zorder: BENCH FAIL, .*result [0-9]*: expected [0-9a-f]*, seen' \
	            $$folder/result.txt && \
	        grep -q "^CASE $$expected FAIL$$" $$folder/work/zorder.log || \
	        { echo "bench-zorder-bad: tests/cases/$$name.patch did not fail in $$expected"; exit 1; }; \
	    grep -E '^CASE zorder_' $$folder/work/zorder.log; \
	done
	@echo "bench-zorder-bad: failed as expected"

# Macro and clock-gate activity of the workload run, one table per build

ACTIVITY_DIR ?= build/activity
ACTIVITY_REPORTS ?= build/reports
ACTIVITY_BUILDS ?= b0 fast lp
ACTIVITY_THREADS ?= 1
ACTIVITY_DESIGN_b0 ?= build/b0/design.json
ACTIVITY_NETLIST_b0 ?= build/b0/final/6_final.v
ACTIVITY_SIGNOFF_b0 ?= build/signoff/mvp_b0/activity/activity.tcl
ACTIVITY_DESIGN_fast ?= build/fast/design.json
ACTIVITY_NETLIST_fast ?= build/fast/final/6_final.v
ACTIVITY_SIGNOFF_fast ?= build/signoff/mvp_fast/activity/activity.tcl
# Until the revision has a layout, pass its synthesized netlist (build/lp/synth/mvp_top.v) as
# ACTIVITY_NETLIST_lp and an empty ACTIVITY_SIGNOFF_lp; the table then states that it makes no
# comparison with the power check.
ACTIVITY_DESIGN_lp ?= build/lp/design.json
ACTIVITY_NETLIST_lp ?= build/lp/final/6_final.v
ACTIVITY_SIGNOFF_lp ?= build/signoff/mvp_lp/activity/activity.tcl
export ACTIVITY_THREADS

.PHONY: activity activity-bad activity-gated-bad

activity:
	@$(foreach build,$(ACTIVITY_BUILDS),bash tools/activity.sh $(ACTIVITY_DESIGN_$(build)) \
	    $(ACTIVITY_NETLIST_$(build)) $(ACTIVITY_REPORTS)/activity_$(build).txt $(ACTIVITY_DIR)/$(build) \
	    $(ACTIVITY_SIGNOFF_$(build)) &&) true

# A good run of revision B0, then its counts without one macro's line and its log
# without the verdict: the table must refuse both.
ACTIVITY_BAD_MACRO := u_mem.u_nbr.g_bank[2].g_bank2.u_above_mv2.u_macro
ACTIVITY_TABLE_BAD = python3 scripts/activity_table.py --netlist $(ACTIVITY_NETLIST_b0) \
    --output $(ACTIVITY_DIR)/bad/table.txt --run bad --sources bad --simulator bad

activity-bad:
	@rm -rf $(ACTIVITY_DIR)/bad
	@bash tools/activity.sh $(ACTIVITY_DESIGN_b0) $(ACTIVITY_NETLIST_b0) $(ACTIVITY_DIR)/bad/good/table.txt \
	    $(ACTIVITY_DIR)/bad/good
	@grep -vF '$(ACTIVITY_BAD_MACRO).u_activity ' $(ACTIVITY_DIR)/bad/good/counts.txt > $(ACTIVITY_DIR)/bad/counts.txt
	@grep -v '^BENCH PASS$$' $(ACTIVITY_DIR)/bad/good/run.log > $(ACTIVITY_DIR)/bad/run.log
	@if $(ACTIVITY_TABLE_BAD) --counts $(ACTIVITY_DIR)/bad/counts.txt --log $(ACTIVITY_DIR)/bad/good/run.log \
	        > $(ACTIVITY_DIR)/bad/macro.txt 2>&1; then \
	    echo "activity-bad: the table took counts without $(ACTIVITY_BAD_MACRO)"; exit 1; \
	fi
	@cat $(ACTIVITY_DIR)/bad/macro.txt
	@grep -qF "activity FAIL: no count line for the netlist's macro $(ACTIVITY_BAD_MACRO)" $(ACTIVITY_DIR)/bad/macro.txt || \
	    { echo "activity-bad: the table failed without naming the missing macro"; exit 1; }
	@if $(ACTIVITY_TABLE_BAD) --counts $(ACTIVITY_DIR)/bad/good/counts.txt --log $(ACTIVITY_DIR)/bad/run.log \
	        > $(ACTIVITY_DIR)/bad/verdict.txt 2>&1; then \
	    echo "activity-bad: the table took a run without BENCH PASS"; exit 1; \
	fi
	@cat $(ACTIVITY_DIR)/bad/verdict.txt
	@grep -q '^activity FAIL: .* has no BENCH PASS' $(ACTIVITY_DIR)/bad/verdict.txt || \
	    { echo "activity-bad: the table failed without naming the missing verdict"; exit 1; }
	@test ! -e $(ACTIVITY_DIR)/bad/table.txt || { echo "activity-bad: a table was written"; exit 1; }
	@echo "activity-bad: failed as expected"

# The revision's run with the counters of the released kind, on the macros' own clock pins,
# where the gates pass only the accessed cycles. Then a copy of its RTL whose 64-bit SRAM
# gates also open in the cycle after each read, so that the pins see more edges than accesses.
# The table must refuse both and name the cause.
ACTIVITY_GATED_BAD := $(ACTIVITY_DIR)/gated_bad
ACTIVITY_GATED_BAD_MACRO := u_mem.u_col.g_half[0].g_half0.u_col_mv0.u_macro

activity-gated-bad:
	@rm -rf $(ACTIVITY_GATED_BAD)
	@mkdir -p $(ACTIVITY_GATED_BAD)
	@if ACTIVITY_COUNTERS=models bash tools/activity.sh $(ACTIVITY_DESIGN_lp) $(ACTIVITY_NETLIST_lp) \
	        $(ACTIVITY_GATED_BAD)/pins/table.txt $(ACTIVITY_GATED_BAD)/pins > $(ACTIVITY_GATED_BAD)/pins.txt 2>&1; then \
	    cat $(ACTIVITY_GATED_BAD)/pins.txt; \
	    echo "activity-gated-bad: the table took counts from the gated clock pins"; exit 1; \
	fi
	@cat $(ACTIVITY_GATED_BAD)/pins.txt
	@grep -q '^activity: .* macro counters in the models$$' $(ACTIVITY_GATED_BAD)/pins.txt && \
	    grep -q '^activity FAIL: macro .* is counted at its own clock pins, which the netlist puts behind clock gates' \
	        $(ACTIVITY_GATED_BAD)/pins.txt || \
	    { echo "activity-gated-bad: the counts from the gated pins did not fail on those pins"; exit 1; }
	@test ! -e $(ACTIVITY_GATED_BAD)/pins/table.txt || { echo "activity-gated-bad: a table was written"; exit 1; }
	@python3 -c 'import json, os, shutil, sys; \
	    design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	    rtl = os.path.dirname(design["files"][0]); shutil.copytree(rtl, folder); \
	    move = lambda path: folder + path[len(rtl):] if path == rtl or path.startswith(rtl + "/") else path; \
	    design["files"] = [move(path) for path in design["files"]]; \
	    design["inc"] = [move(path) for path in design["inc"]]; \
	    design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ACTIVITY_DESIGN_lp) $(ACTIVITY_GATED_BAD)/gate/rtl $(ACTIVITY_GATED_BAD)/gate/design.json
	@patch -s -p0 -d $(ACTIVITY_GATED_BAD)/gate < tests/cases/activity_gate_after_read.patch || \
	    { echo "activity-gated-bad: tests/cases/activity_gate_after_read.patch no longer applies"; exit 1; }
	@if bash tools/activity.sh $(ACTIVITY_GATED_BAD)/gate/design.json $(ACTIVITY_NETLIST_lp) \
	        $(ACTIVITY_GATED_BAD)/gate/table.txt $(ACTIVITY_GATED_BAD)/gate/run > $(ACTIVITY_GATED_BAD)/gate.txt 2>&1; then \
	    cat $(ACTIVITY_GATED_BAD)/gate.txt; \
	    echo "activity-gated-bad: the table took gates open beyond the accesses"; exit 1; \
	fi
	@cat $(ACTIVITY_GATED_BAD)/gate.txt
	@grep -q '^activity: .* macro counters in the wrappers$$' $(ACTIVITY_GATED_BAD)/gate.txt && \
	    grep -qF 'activity FAIL: macro $(ACTIVITY_GATED_BAD_MACRO): clk has ' $(ACTIVITY_GATED_BAD)/gate.txt && \
	    grep -q 'is not open on exactly the accessed cycles$$' $(ACTIVITY_GATED_BAD)/gate.txt || \
	    { echo "activity-gated-bad: the gates open after reads did not fail at $(ACTIVITY_GATED_BAD_MACRO)"; exit 1; }
	@test ! -e $(ACTIVITY_GATED_BAD)/gate/table.txt || { echo "activity-gated-bad: a table was written"; exit 1; }
	@echo "activity-gated-bad: failed as expected"
