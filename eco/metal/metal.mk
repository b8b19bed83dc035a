# Release 1.1: spare base on the ECO layout, and the partner rules as a metal-only ECO on it

SPARE_DIR ?= build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch))
GATHER_GROUPS := eco/metal/gather_groups.tcl

.PHONY: metal-src metal-synth gather-slack spare-layout spare-gds spare-netlist spare-equivalence spare-checks \
    metal-layout metal-gds metal-netlist metal-equivalence metal-checks metal-bench-eco spare metal metal-handoff \
    gather-slack-bad

# Sources: the range check's patches, then the partner rules'
metal-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(METAL_DIR) ECO_PATCHES="$(METAL_PATCHES)"

metal-synth: metal-src
	$(STAGE) $(METAL_DIR)/synth/synth.stamp $(METAL_DIR)/synth/synth.log "$(METAL_DIR)/synth/mvp_top.v" \
	    -- $(METAL_SRC)/rtl constraints/mvp_func.sdc tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(METAL_SRC)/rtl/files.f constraints/mvp_func.sdc $(METAL_DIR)/synth

# Slack of the gather's first stage at SS and FF on a routed layout
# $(1) is the layout's folder, $(2) the report folder and $(3) the groups.
define gather_slack
mkdir -p $(2); \
for corner in slow fast; do \
    FLOW_DIR=$(1) STAGE_CORNER=$$corner STAGE_MODE=func STAGE_GROUPS=$(3) \
        STAGE_REPORT=$(2)/gather_slack_$$corner.txt \
        timeout 1800 $(LAYOUT) scripts/stage_slack.tcl > $(2)/gather_slack_$$corner.log 2>&1 \
        || { tail -n 5 $(2)/gather_slack_$$corner.log; echo "gather-slack FAIL: $$corner corner on $(1)"; exit 1; }; \
    grep '^stage-slack:' $(2)/gather_slack_$$corner.log; \
done
endef

# Before the pool is placed: the ECO layout that it starts from
gather-slack: eco-layout
	@$(call gather_slack,$(ECO_FLOW_DIR),$(SPARE_DIR)/reports,$(GATHER_GROUPS))

# The report fails on a group that names no register
gather-slack-bad: eco-layout
	@if ( $(call gather_slack,$(ECO_FLOW_DIR),$(SPARE_DIR)/reports/bad,tests/cases/gather_groups_bad.tcl) ) > /dev/null 2>&1; then \
	    echo "gather-slack-bad: the report passed with a group that names no register"; exit 1; \
	fi
	@echo "gather-slack-bad: the report fails on a group that names no register, as expected"

# Spare base
spare-layout: eco-layout
	$(STAGE) $(SPARE_FLOW_DIR)/6_final.stamp $(SPARE_FLOW_DIR)/logs/6_final.log \
	    "$(SPARE_FLOW_DIR)/6_final.odb $(SPARE_FLOW_DIR)/6_final.def" \
	    -- $(ECO_FLOW_DIR)/6_final.odb flow/spare.tcl $(FLOW_SCRIPTS) \
	    -- env START_DIR=$(ECO_FLOW_DIR) FLOW_DIR=$(SPARE_FLOW_DIR) $(LAYOUT) flow/spare.tcl
	@grep -h '^spare:' $(SPARE_FLOW_DIR)/logs/6_final.log

spare-gds: spare-layout
	$(STAGE) $(SPARE_FLOW_DIR)/6_final_gds.stamp $(SPARE_FLOW_DIR)/logs/6_final_gds.log "$(SPARE_FLOW_DIR)/6_final.gds" \
	    -- $(SPARE_FLOW_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(SPARE_FLOW_DIR)/6_final.def --output $(SPARE_FLOW_DIR)/6_final.gds
	$(STAGE) $(SPARE_FLOW_DIR)/6_final_image.stamp $(SPARE_FLOW_DIR)/logs/6_final_image.log "$(SPARE_FLOW_DIR)/reports/layout.png" \
	    -- $(SPARE_FLOW_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(SPARE_FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

spare: eco-synth spare-gds

spare-netlist: spare-layout
	$(STAGE) $(SPARE_FLOW_DIR)/6_netlist.stamp $(SPARE_FLOW_DIR)/logs/6_netlist.log "$(SPARE_FLOW_DIR)/6_final.v" \
	    -- $(SPARE_FLOW_DIR)/6_final.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(SPARE_FLOW_DIR)/6_final.odb NETLIST_FILE=$(SPARE_FLOW_DIR)/6_final.v $(LAYOUT) flow/write_netlist.tcl

# The spare base's netlist against the range check's RTL: the pool adds no function
spare-equivalence: eco-synth spare-netlist
	$(STAGE) $(SPARE_DIR)/equiv/equivalence.stamp $(SPARE_DIR)/equiv/equivalence.log "$(SPARE_DIR)/equiv/report.json" \
	    -- $(ECO_SRC)/rtl $(SPARE_FLOW_DIR)/6_final.v $(ECO_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(ECO_SRC)/rtl/files.f $(SPARE_FLOW_DIR)/6_final.v $(ECO_SYNTH_DIR)/stages $(SPARE_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(SPARE_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The project's own checks on the spare base. Its function and RTL are the ECO's, so the
# testbench runs of the ECO stand.
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
spare-checks: spare eco-src spare-netlist
	status=0; \
	$(MAKE) spare-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt CHECKS_DIR=$(SPARE_CHECKS_DIR) SCAN_NETLIST=$(SPARE_FLOW_DIR)/6_final.v \
	    SLVT_NETLIST=$(SPARE_FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) gather-slack || status=1; \
	$(MAKE) -k worst-paths hold-cells FLOW_DIR=$(SPARE_FLOW_DIR) REPORTS_DIR=$(SPARE_DIR)/reports \
	    CHECKS_DIR=$(SPARE_CHECKS_DIR) || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(SPARE_FLOW_DIR)/6_final.odb CHECKS_DIR=$(SPARE_CHECKS_DIR) || status=1; \
	exit $$status

# Metal-only ECO on the spare base's routed database, then the changed paths on extracted wires
metal-layout: spare-layout
	$(STAGE) $(METAL_FLOW_DIR)/6_metal.stamp $(METAL_FLOW_DIR)/logs/6_metal.log "$(METAL_FLOW_DIR)/6_metal.odb" \
	    -- $(SPARE_FLOW_DIR)/6_final.odb constraints/mvp_func.sdc flow/metal.tcl $(LATE_SCRIPTS) \
	    -- env START_DIR=$(SPARE_FLOW_DIR) FLOW_DIR=$(METAL_FLOW_DIR) $(LAYOUT) flow/metal.tcl
	$(STAGE) $(METAL_FLOW_DIR)/6_final.stamp $(METAL_FLOW_DIR)/logs/6_final.log \
	    "$(METAL_FLOW_DIR)/6_final.odb $(METAL_FLOW_DIR)/6_final.def" \
	    -- $(METAL_FLOW_DIR)/6_metal.odb constraints/mvp_func.sdc constraints/mvp_shift.sdc flow/metal_timing.tcl \
	       $(LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(METAL_FLOW_DIR) $(LAYOUT) flow/metal_timing.tcl
	@grep -hE '^metal' $(METAL_FLOW_DIR)/logs/6_metal.log $(METAL_FLOW_DIR)/logs/6_final.log | grep -v ' data '

metal-gds: metal-layout
	$(STAGE) $(METAL_FLOW_DIR)/6_final_gds.stamp $(METAL_FLOW_DIR)/logs/6_final_gds.log "$(METAL_FLOW_DIR)/6_final.gds" \
	    -- $(METAL_FLOW_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(METAL_FLOW_DIR)/6_final.def --output $(METAL_FLOW_DIR)/6_final.gds
	$(STAGE) $(METAL_FLOW_DIR)/6_final_image.stamp $(METAL_FLOW_DIR)/logs/6_final_image.log "$(METAL_FLOW_DIR)/reports/layout.png" \
	    -- $(METAL_FLOW_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(METAL_FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

metal: metal-synth metal-gds

metal-netlist: metal-layout
	$(STAGE) $(METAL_FLOW_DIR)/6_netlist.stamp $(METAL_FLOW_DIR)/logs/6_netlist.log "$(METAL_FLOW_DIR)/6_final.v" \
	    -- $(METAL_FLOW_DIR)/6_final.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(METAL_FLOW_DIR)/6_final.odb NETLIST_FILE=$(METAL_FLOW_DIR)/6_final.v $(LAYOUT) flow/write_netlist.tcl

# The metal ECO's netlist against the RTL with the partner rules
metal-equivalence: metal-synth metal-netlist
	$(STAGE) $(METAL_DIR)/equiv/equivalence.stamp $(METAL_DIR)/equiv/equivalence.log "$(METAL_DIR)/equiv/report.json" \
	    -- $(METAL_SRC)/rtl $(METAL_FLOW_DIR)/6_final.v $(METAL_DIR)/synth/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(METAL_SRC)/rtl/files.f $(METAL_FLOW_DIR)/6_final.v $(METAL_DIR)/synth/stages $(METAL_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(METAL_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The partner cases on the range check's RTL and programs: only the bench patch of the new
# release is applied, and the neighbour run, which carries the cases, must fail there.
METAL_ECO_BENCH_DIR := $(METAL_DIR)/eco-bench
metal-bench-eco:
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(METAL_ECO_BENCH_DIR) \
	    ECO_PATCHES="$(sort $(wildcard eco/*.patch)) eco/metal/30_bench.patch"
	@if BENCH_RUNS=neighbours bash tools/bench_four_state.sh $(METAL_ECO_BENCH_DIR)/design.json \
	        $(METAL_ECO_BENCH_DIR)/bench > $(METAL_ECO_BENCH_DIR)/result.txt 2>&1; then \
	    cat $(METAL_ECO_BENCH_DIR)/result.txt; echo "metal-bench-eco: the partner cases passed on the ECO's RTL"; exit 1; \
	fi
	@grep -E '^bench-4state' $(METAL_ECO_BENCH_DIR)/result.txt
	@echo "metal-bench-eco: the partner cases fail on the ECO's RTL and programs, as expected"

# The project's own checks on the metal ECO
METAL_CHECKS_DIR := $(METAL_DIR)/checks
metal-checks: metal metal-netlist
	status=0; \
	$(MAKE) metal-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state CHECKS_DIR=$(METAL_CHECKS_DIR) SCAN_NETLIST=$(METAL_FLOW_DIR)/6_final.v \
	    SLVT_NETLIST=$(METAL_FLOW_DIR)/6_final.v RESET_RTL=$(METAL_SRC)/rtl DESIGN=$(METAL_DIR)/design.json || status=1; \
	$(MAKE) metal-bench-eco || status=1; \
	( $(call gather_slack,$(METAL_FLOW_DIR),$(METAL_DIR)/reports,$(GATHER_GROUPS)) ) || status=1; \
	$(MAKE) -k worst-paths hold-cells FLOW_DIR=$(METAL_FLOW_DIR) REPORTS_DIR=$(METAL_DIR)/reports \
	    CHECKS_DIR=$(METAL_CHECKS_DIR) || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(METAL_FLOW_DIR)/6_final.odb CHECKS_DIR=$(METAL_CHECKS_DIR) || status=1; \
	exit $$status

# Hand-off views of the metal ECO layout: GDS, netlist, LEF, SPEF and Liberty at SS and FF, an SDC
# for each mode that stands alone, the pin order and the scan chains
METAL_HANDOFF_DIR ?= build/handoff_metal
metal-handoff: metal-gds
	mkdir -p $(METAL_HANDOFF_DIR)
	rm -f $(METAL_HANDOFF_DIR)/mvp_func.sdc $(METAL_HANDOFF_DIR)/mvp_shift.sdc
	$(STAGE) $(METAL_HANDOFF_DIR)/slow.stamp $(METAL_HANDOFF_DIR)/slow.log "$(METAL_HANDOFF_DIR)/mvp_top_slow.lib $(METAL_HANDOFF_DIR)/mvp_top.lef $(METAL_HANDOFF_DIR)/mvp_top.v" \
	    -- $(METAL_FLOW_DIR)/6_final.odb constraints/mvp_func.sdc flow/handoff.tcl flow/corner_liberty.tcl $(FLOW_SCRIPTS) \
	    -- env HANDOFF_CORNER=slow HANDOFF_DIR=$(METAL_HANDOFF_DIR) FLOW_DIR=$(METAL_FLOW_DIR) $(LAYOUT) flow/handoff.tcl
	$(STAGE) $(METAL_HANDOFF_DIR)/fast.stamp $(METAL_HANDOFF_DIR)/fast.log "$(METAL_HANDOFF_DIR)/mvp_top_fast.lib" \
	    -- $(METAL_FLOW_DIR)/6_final.odb constraints/mvp_func.sdc flow/handoff.tcl flow/corner_liberty.tcl $(FLOW_SCRIPTS) \
	    -- env HANDOFF_CORNER=fast HANDOFF_DIR=$(METAL_HANDOFF_DIR) FLOW_DIR=$(METAL_FLOW_DIR) $(LAYOUT) flow/handoff.tcl
	cp $(METAL_FLOW_DIR)/6_final.gds $(METAL_HANDOFF_DIR)/mvp_top.gds
	for mode in func shift; do \
	    python3 scripts/handoff_sdc.py --sdc constraints/mvp_$$mode.sdc --late $(METAL_HANDOFF_DIR)/clock_latency_slow.txt \
	        --early $(METAL_HANDOFF_DIR)/clock_latency_fast.txt --output $(METAL_HANDOFF_DIR)/mvp_top_$$mode.sdc || exit 1; \
	done
	{ echo "# scan_en = 1 shifts every chain, at 200 MHz at most. Every scan flop has only an inverted"; \
	  echo "# output, so a bit inverts at each stage of a chain."; \
	  grep '^chain' $(FLOW_DIR)/scan_chains.txt; } > $(METAL_HANDOFF_DIR)/mvp_top_scan_chains.txt
	@ls -l $(METAL_HANDOFF_DIR)
