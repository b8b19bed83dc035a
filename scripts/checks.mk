# Project checks beside sign-off: scan flush, reset from X, SLVT share and the clock tree,
# and a count of the hold cells.
# Each *-bad target runs its check on a broken input kept under tests/cases and passes
# only when the check fails on it.

CHECKS_DIR ?= build/checks
# The clock tree stage re-stitches the chains, so the routed netlist (make final-netlist)
# holds their order; right after placement the placed netlist and its chain list agree.
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SLVT_NETLIST ?= $(FLOW_DIR)/3_place.v
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb
CLOCK_SPEF ?=
export CLOCK_SPEF
HOLD_DB ?= $(FLOW_DIR)/6_final.odb
HOLD_POWER_TABLE ?=
RESET_RTL ?= rtl

.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad slvt slvt-bad clock-checks clock-checks-bad hold-cells

# Scan flush
scan-flush:
	@bash tools/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_flush $(THREADS)

scan-flush-bad:
	@mkdir -p $(CHECKS_DIR)/scan_flush_bad
	@python3 tests/cases/scan_broken_link.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --chain 5 --position 1200 --output $(CHECKS_DIR)/scan_flush_bad/broken.v
	@if bash tools/scan_flush.sh $(CHECKS_DIR)/scan_flush_bad/broken.v $(SCAN_CHAINS) $(CHECKS_DIR)/scan_flush_bad \
	        $(THREADS) > $(CHECKS_DIR)/scan_flush_bad/result.txt 2>&1; then \
	    echo "scan-flush-bad: the check passed a netlist with an open chain link"; exit 1; \
	fi
	@grep -E '^scan-flush FAIL' $(CHECKS_DIR)/scan_flush_bad/result.txt
	@grep -q '^scan-flush FAIL: 1 of 8 chains: chain 5 never shows the pattern' $(CHECKS_DIR)/scan_flush_bad/result.txt && \
	    echo "scan-flush-bad: failed as expected"

# Power-on reset from X
reset-x:
	@bash tools/reset_x.sh $(RESET_RTL) $(CHECKS_DIR)/reset_x

reset-x-bad:
	@rm -rf $(CHECKS_DIR)/reset_x_bad
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	@cp -r rtl $(CHECKS_DIR)/reset_x_bad/rtl
	@patch -s -p0 -d $(CHECKS_DIR)/reset_x_bad < tests/cases/reset_x_lost_reset.patch || \
	    { echo "reset-x-bad: the patch no longer applies to rtl/"; exit 1; }
	@if bash tools/reset_x.sh $(CHECKS_DIR)/reset_x_bad/rtl $(CHECKS_DIR)/reset_x_bad \
	        > $(CHECKS_DIR)/reset_x_bad/result.txt 2>&1; then \
	    echo "reset-x-bad: the check passed RTL whose mc_valid register has no reset"; exit 1; \
	fi
	@grep -E '^reset-x FAIL' $(CHECKS_DIR)/reset_x_bad/result.txt
	@grep -q '^reset-x FAIL: .*mc_valid is x after clk edge' $(CHECKS_DIR)/reset_x_bad/result.txt && \
	    echo "reset-x-bad: failed as expected"

# SLVT share
# $(1) is the netlist and $(2) the folder for its count
define slvt_share
mkdir -p $(2); rm -f $(2)/slvt.txt; \
    python3 scripts/count_cells.py $(1) --max-slvt 35 --output $(2)/slvt.txt > /dev/null; \
    status=$$?; \
    if [ -f $(2)/slvt.txt ]; then \
        grep -E '^(total|threshold)' $(2)/slvt.txt; \
        sed -n 's/^slvt_share \(.*\) \(PASS\|FAIL\)$$/slvt \2: SLVT share \1 of the cells in $(notdir $(1))/p' $(2)/slvt.txt; \
    else \
        echo "slvt FAIL: no count of $(1)"; \
    fi; \
    exit $$status
endef

slvt:
	@$(call slvt_share,$(SLVT_NETLIST),$(CHECKS_DIR))

slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	@if ( $(call slvt_share,tests/cases/slvt_heavy.v,$(CHECKS_DIR)/slvt_bad) ) > $(CHECKS_DIR)/slvt_bad/result.txt 2>&1; then \
	    echo "slvt-bad: the check passed a netlist that is half SLVT"; exit 1; \
	fi
	@grep -E '^slvt FAIL' $(CHECKS_DIR)/slvt_bad/result.txt && echo "slvt-bad: failed as expected"

# Clock tree, slow and fast corners, one session each
clock-checks:
	@CLOCK_THREADS=$(THREADS) bash scripts/clock_checks.sh $(CLOCK_DB) $(CHECKS_DIR)/clock -- $(LAYOUT)

# The real tree against a skew bound of 5 ps, which it cannot meet
clock-checks-bad:
	@mkdir -p $(CHECKS_DIR)/clock_bad
	@if CLOCK_THREADS=$(THREADS) CLOCK_LIMITS="skew 5" bash scripts/clock_checks.sh $(CLOCK_DB) $(CHECKS_DIR)/clock_bad \
	        -- $(LAYOUT) > $(CHECKS_DIR)/clock_bad/result.txt 2>&1; then \
	    echo "clock-checks-bad: the check passed a 5 ps skew bound"; exit 1; \
	fi
	@grep -E '^clock-checks (slow|fast) (PASS|FAIL)' $(CHECKS_DIR)/clock_bad/result.txt
	@grep -q '^clock-checks slow FAIL: .*clk skew [0-9.]* ps OVER 5' $(CHECKS_DIR)/clock_bad/result.txt && \
	    grep -q '^clock-checks fast FAIL: .*clk skew [0-9.]* ps OVER 5' $(CHECKS_DIR)/clock_bad/result.txt && \
	    echo "clock-checks-bad: failed as expected"

# Hold cells by endpoint class, with their area and power at the slow corner
hold-cells:
	@mkdir -p $(CHECKS_DIR)/hold_cells
	@HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(CHECKS_DIR)/hold_cells/hold_cells.txt HOLD_POWER_TABLE=$(HOLD_POWER_TABLE) \
	    $(LAYOUT) scripts/hold_cells.tcl > $(CHECKS_DIR)/hold_cells/hold_cells.log 2>&1 || \
	    { tail -n 5 $(CHECKS_DIR)/hold_cells/hold_cells.log; echo "hold-cells: no count of $(HOLD_DB)"; exit 1; }
	@cat $(CHECKS_DIR)/hold_cells/hold_cells.txt

# Hold paths at one corner by endpoint group, for the groups that take most hold cells
HOLD_PATH_GROUPS ?= {microcode write data} {u_seq/u_ucode*/u_macro/wd_in[*]} \
    {scratch write data} {u_mem/u_scratch/u_*/u_macro/wdata_in[*]} \
    {above-row address} {u_mem/u_nbr/g_bank*/u_macro/addr_in[*]} \
    {m_axi_rdata register} {u_axi/mp_rbeat_data[*]$$*/D} \
    {configuration copy} {u_seq/cfg[*]$$*/D} \
    {ed_data register} {u_rec/beat_data[*]$$*/D} \
    {above-left scan-in} {u_mem/u_nbr/g_diag[*].unit_q[*]$$*/SI}
export HOLD_PATH_GROUPS
HOLD_PATHS_CORNER ?= fast

.PHONY: hold-paths
hold-paths:
	@mkdir -p $(CHECKS_DIR)/hold_paths
	@HOLD_DB=$(HOLD_DB) HOLD_PATHS_CORNER=$(HOLD_PATHS_CORNER) HOLD_PATHS_REPORT=$(CHECKS_DIR)/hold_paths/hold_paths_$(HOLD_PATHS_CORNER).txt \
	    $(LAYOUT) scripts/hold_paths.tcl > $(CHECKS_DIR)/hold_paths/hold_paths_$(HOLD_PATHS_CORNER).log 2>&1 || \
	    { tail -n 5 $(CHECKS_DIR)/hold_paths/hold_paths_$(HOLD_PATHS_CORNER).log; echo "hold-paths: no report of $(HOLD_DB)"; exit 1; }
	@cat $(CHECKS_DIR)/hold_paths/hold_paths_$(HOLD_PATHS_CORNER).txt
