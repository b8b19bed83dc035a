# Layout reports on the routed block: the collocated read path's margin for the ECO range
# check, with the ECO area's density, and the worst paths per corner and mode.
# eco-margin-bad passes only when the margin check fails on constraints kept in tests/cases.

FLOW_DIR ?= build/flow
REPORTS_DIR ?= build/reports
SPEF_SS ?=
SPEF_FF ?=
ECO_MARGIN ?= 100

.PHONY: eco-margin eco-margin-bad worst-paths

# ECO margin
# $(1) is the SDC and $(2) the folder for the report and log
define eco_margin
mkdir -p $(2); rm -f $(2)/eco_margin.txt; \
    FLOW_DIR=$(FLOW_DIR) ECO_SDC=$(1) ECO_SPEF=$(SPEF_SS) ECO_MARGIN=$(ECO_MARGIN) ECO_REPORT=$(2)/eco_margin.txt \
        timeout 1800 $(LAYOUT) scripts/eco_margin.tcl > $(2)/eco_margin.log 2>&1; \
    status=$$?; \
    grep -E '^eco-margin( PASS| FAIL|:)' $(2)/eco_margin.log; \
    if [ $$status -eq 0 ] && grep -q '^eco-margin PASS' $(2)/eco_margin.log; then exit 0; fi; \
    if ! grep -q '^eco-margin FAIL' $(2)/eco_margin.log; then \
        grep -E 'Error|ERROR' $(2)/eco_margin.log | tail -n 5; \
        echo "eco-margin FAIL: no verdict (exit $$status), see $(2)/eco_margin.log"; \
    fi; \
    exit 1
endef

eco-margin:
	@$(call eco_margin,constraints/mvp_func.sdc,$(REPORTS_DIR))

eco-margin-bad:
	@mkdir -p $(REPORTS_DIR)/eco_margin_bad
	@if ( $(call eco_margin,tests/cases/eco_margin_fast.sdc,$(REPORTS_DIR)/eco_margin_bad) ) \
	        > $(REPORTS_DIR)/eco_margin_bad/result.txt 2>&1; then \
	    echo "eco-margin-bad: the check passed with 100 ps more setup uncertainty"; exit 1; \
	fi
	@grep -E '^eco-margin FAIL' $(REPORTS_DIR)/eco_margin_bad/result.txt
	@grep -q '^eco-margin FAIL: .*worst slack -\?[0-9.]* ps is under the 100 ps margin' $(REPORTS_DIR)/eco_margin_bad/result.txt || \
	    { echo "eco-margin-bad: the check failed, but not on the margin"; exit 1; }
	@echo "eco-margin-bad: failed as expected"

# Worst paths: setup at SS in func mode, hold at FF in func and shift mode, one session each
# $(1) corner, $(2) mode, $(3) check, $(4) SPEF or empty
define worst_table
FLOW_DIR=$(FLOW_DIR) WORST_CORNER=$(1) WORST_MODE=$(2) WORST_CHECK=$(3) WORST_SPEF=$(4) \
    WORST_TABLE=$(REPORTS_DIR)/worst_paths/$(2)_$(1)_$(3).txt \
    timeout 1800 $(LAYOUT) scripts/worst_paths.tcl > $(REPORTS_DIR)/worst_paths/$(2)_$(1)_$(3).log 2>&1 || \
    { grep -E '^worst-paths FAIL|Error|ERROR' $(REPORTS_DIR)/worst_paths/$(2)_$(1)_$(3).log | tail -n 5; \
      echo "worst-paths FAIL: $(3) at $(1) in $(2) mode, see $(REPORTS_DIR)/worst_paths/$(2)_$(1)_$(3).log"; status=1; }; \
    grep -E '^worst-paths:' $(REPORTS_DIR)/worst_paths/$(2)_$(1)_$(3).log
endef

worst-paths:
	@mkdir -p $(REPORTS_DIR)/worst_paths
	@rm -f $(REPORTS_DIR)/worst_paths/*.txt $(REPORTS_DIR)/worst_paths.txt
	@status=0; \
	$(call worst_table,slow,func,setup,$(SPEF_SS)); \
	$(call worst_table,fast,func,hold,$(SPEF_FF)); \
	$(call worst_table,fast,shift,hold,$(SPEF_FF)); \
	for table in func_slow_setup func_fast_hold shift_fast_hold; do \
	    cat $(REPORTS_DIR)/worst_paths/$$table.txt 2>/dev/null && echo; \
	done > $(REPORTS_DIR)/worst_paths.txt; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "worst-paths: tables in $(REPORTS_DIR)/worst_paths.txt"

# Workload power by instance group, from a sign-off run's power check, for revision B0, the
# 1 GHz grade and the low-power revision
POWER_SIGNOFF_b0 ?= build/signoff/mvp_b0
POWER_DEF_b0 ?= build/b0/final/6_final.def
POWER_LIMITS_b0 ?= signoff/mvp.limits.toml
POWER_SIGNOFF_fast ?= build/signoff/mvp_fast
POWER_DEF_fast ?= build/fast/final/6_final.def
POWER_LIMITS_fast ?= signoff/mvp_fast.limits.toml
POWER_SIGNOFF_lp ?= build/signoff/mvp_lp
POWER_DEF_lp ?= build/lp/final/6_final.def
POWER_LIMITS_lp ?= signoff/mvp_lp.limits.toml
POWER_BUILDS ?= b0 fast lp

.PHONY: power-groups power-groups-bad

power-groups:
	@mkdir -p $(REPORTS_DIR)
	@$(foreach build,$(POWER_BUILDS),python3 scripts/power_groups.py --signoff $(POWER_SIGNOFF_$(build)) \
	    --def $(POWER_DEF_$(build)) --limits $(POWER_LIMITS_$(build)) --title "power by group, $(build)" \
	    > $(REPORTS_DIR)/power_groups_$(build).txt && cat $(REPORTS_DIR)/power_groups_$(build).txt &&) true

# Revision B0's power table with one clock-tree buffer left out: the groups no longer add
# up to the check's total.
power-groups-bad:
	@rm -rf $(REPORTS_DIR)/power_groups_bad
	@mkdir -p $(REPORTS_DIR)/power_groups_bad/run/power
	@for name in report.json activity power/macro0.lib power/macro1.lib power/macro2.lib power/macro3.lib; do \
	    ln -s $(abspath $(POWER_SIGNOFF_b0))/$$name $(REPORTS_DIR)/power_groups_bad/run/$$name; \
	done
	@grep -v '^clkbuf_leaf_25_clk	' $(POWER_SIGNOFF_b0)/power/instances.tsv \
	    > $(REPORTS_DIR)/power_groups_bad/run/power/instances.tsv
	@if python3 scripts/power_groups.py --signoff $(REPORTS_DIR)/power_groups_bad/run --def $(POWER_DEF_b0) \
	        --limits $(POWER_LIMITS_b0) --title bad > $(REPORTS_DIR)/power_groups_bad/result.txt 2>&1; then \
	    echo "power-groups-bad: the report took a table without one clock buffer"; exit 1; \
	fi
	@cat $(REPORTS_DIR)/power_groups_bad/result.txt
	@grep -q '^power-groups: the groups add up to .* mW, the power check gives .* mW' \
	    $(REPORTS_DIR)/power_groups_bad/result.txt || { echo "power-groups-bad: failed, but not on the total"; exit 1; }
	@echo "power-groups-bad: failed as expected"
