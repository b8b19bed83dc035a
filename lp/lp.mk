# Release 1.3: the low-power revision mvp_lp of the 850 MHz block, a level of its own
#
# The revision's sources are a copy with the range check's and the partner rules' patches
# and then the revision's own (lp/*.patch). Its layout runs the 850 MHz stage scripts and
# constraints through flow/lp/stage.tcl, with the revision's settings (flow/lp/settings.tcl),
# into build/lp/flow, and the spare pool into build/lp/final.

LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_FLOW_DIR := $(LP_DIR)/flow
LP_FINAL_DIR := $(LP_DIR)/final
LP_NETLIST := $(LP_SYNTH_DIR)/mvp_top.v
LP_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) $(sort $(wildcard b0/*.patch)) \
    $(sort $(wildcard lp/*.patch))
LP_SDC := constraints/mvp_func.sdc
LP_STAGE_FILES := flow/lp/stage.sh flow/lp/stage.tcl flow/lp/settings.tcl
LP_SCRIPTS := $(LP_STAGE_FILES) $(FLOW_SCRIPTS)
LP_LATE_SCRIPTS := $(LP_STAGE_FILES) $(LATE_SCRIPTS)
# A script of the 850 MHz flow run for the revision: $(LP_LAYOUT) SCRIPT
LP_LAYOUT := bash flow/lp/stage.sh $(LAYOUT)

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-cts lp-route lp-base lp-layout lp-gds lp \
    lp-place-netlist lp-place-equivalence lp-early lp-netlist lp-equivalence

# The copy is made in a folder of this run's own beside it, and then only changed files are
# written over, so that a check reading the copy in the background never sees it half made.
lp-src:
	@mkdir -p $(LP_DIR); next=$(LP_DIR)/next-$$$$; \
	$(MAKE) --no-print-directory eco-src ECO_DIR=$$next ECO_PATCHES="$(LP_PATCHES)" > $$next.log 2>&1 \
	    || { cat $$next.log; rm -rf $$next $$next.log; exit 1; }; \
	mkdir -p $(LP_SRC) && rsync -a --checksum --delete $$next/src/ $(LP_SRC)/ && \
	sed "s#$$next/src/#$(LP_SRC)/#g" $$next/design.json > $$next/design.lp.json && \
	{ cmp -s $$next/design.lp.json $(LP_DIR)/design.json || mv $$next/design.lp.json $(LP_DIR)/design.json; }; \
	status=$$?; tail -n 1 $$next.log; rm -rf $$next $$next.log; \
	[ $$status -eq 0 ] && echo "lp-src: $(LP_SRC) and $(LP_DIR)/design.json up to date"

lp-synth: lp-src
	$(STAGE) $(LP_SYNTH_DIR)/synth.stamp $(LP_SYNTH_DIR)/synth.log "$(LP_NETLIST)" \
	    -- $(LP_SRC)/rtl $(LP_SDC) tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(LP_SRC)/rtl/files.f $(LP_SDC) $(LP_SYNTH_DIR)
	$(STAGE) $(LP_FLOW_DIR)/1_synth.stamp $(LP_FLOW_DIR)/logs/1_synth.log "$(LP_FLOW_DIR)/1_synth.odb" \
	    -- $(LP_NETLIST) $(LP_SDC) flow/import.tcl $(LP_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) SYNTH_NETLIST=$(LP_NETLIST) $(LP_LAYOUT) flow/import.tcl

lp-floorplan: lp-synth
	$(STAGE) $(LP_FLOW_DIR)/2_floorplan.stamp $(LP_FLOW_DIR)/logs/2_floorplan.log \
	    "$(LP_FLOW_DIR)/2_floorplan.odb $(LP_FLOW_DIR)/2_floorplan.def" \
	    -- $(LP_FLOW_DIR)/1_synth.odb $(LP_SDC) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(LP_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) $(LP_LAYOUT) flow/floorplan.tcl
	@grep -E '^(outline|floorplan|keep-outs: [0-9]+ coll)' $(LP_FLOW_DIR)/logs/2_floorplan.log

lp-place: lp-floorplan
	$(STAGE) $(LP_FLOW_DIR)/3_place.stamp $(LP_FLOW_DIR)/logs/3_place.log \
	    "$(LP_FLOW_DIR)/3_place.odb $(LP_FLOW_DIR)/3_place.def" \
	    -- $(LP_FLOW_DIR)/2_floorplan.odb $(LP_SDC) flow/place.tcl flow/scan.tcl flow/report_paths.tcl $(LP_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) $(LP_LAYOUT) flow/place.tcl
	@grep -E '^(scan|paths|worst slack|tns)' $(LP_FLOW_DIR)/logs/3_place.log

lp-cts: lp-place
	$(STAGE) $(LP_FLOW_DIR)/4_cts.stamp $(LP_FLOW_DIR)/logs/4_cts.log "$(LP_FLOW_DIR)/4_cts.odb" \
	    -- $(LP_FLOW_DIR)/3_place.odb $(LP_SDC) flow/cts.tcl flow/scan.tcl $(LP_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) $(LP_LAYOUT) flow/cts.tcl
	@grep -E '^(macro clock gates|sram clock|scan|4_cts)' $(LP_FLOW_DIR)/logs/4_cts.log

lp-route: lp-cts
	$(STAGE) $(LP_FLOW_DIR)/5_route.stamp $(LP_FLOW_DIR)/logs/5_route.log "$(LP_FLOW_DIR)/5_route.odb" \
	    -- $(LP_FLOW_DIR)/4_cts.odb $(LP_SDC) flow/route.tcl $(LP_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) $(LP_LAYOUT) flow/route.tcl
	@grep -E '^5_|GRT-9011|^Total +[0-9]' $(LP_FLOW_DIR)/logs/5_route.log

lp-base: lp-route
	$(STAGE) $(LP_FLOW_DIR)/6_final.stamp $(LP_FLOW_DIR)/logs/6_final.log \
	    "$(LP_FLOW_DIR)/6_final.odb $(LP_FLOW_DIR)/6_final.def" \
	    -- $(LP_FLOW_DIR)/5_route.odb $(LP_SDC) flow/final.tcl $(LP_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(LP_FLOW_DIR) $(LP_LAYOUT) flow/final.tcl
	@grep -E '^6_final' $(LP_FLOW_DIR)/logs/6_final.log

# The spare pool of release 1.1 is the base's last stage before the GDS.
lp-layout: lp-base
	$(STAGE) $(LP_FINAL_DIR)/6_final.stamp $(LP_FINAL_DIR)/logs/6_final.log \
	    "$(LP_FINAL_DIR)/6_final.odb $(LP_FINAL_DIR)/6_final.def" \
	    -- $(LP_FLOW_DIR)/6_final.odb flow/spare.tcl $(LP_SCRIPTS) \
	    -- env START_DIR=$(LP_FLOW_DIR) FLOW_DIR=$(LP_FINAL_DIR) $(LP_LAYOUT) flow/spare.tcl
	@grep -h '^spare:' $(LP_FINAL_DIR)/logs/6_final.log

lp-gds: lp-layout
	$(STAGE) $(LP_FINAL_DIR)/6_final_gds.stamp $(LP_FINAL_DIR)/logs/6_final_gds.log "$(LP_FINAL_DIR)/6_final.gds" \
	    -- $(LP_FINAL_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(LP_FINAL_DIR)/6_final.def --output $(LP_FINAL_DIR)/6_final.gds
	$(STAGE) $(LP_FINAL_DIR)/6_final_image.stamp $(LP_FINAL_DIR)/logs/6_final_image.log "$(LP_FINAL_DIR)/reports/layout.png" \
	    -- $(LP_FINAL_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(LP_FINAL_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

lp: lp-synth lp-gds

# Placed netlist against the revision's RTL, and the early sign-off check on the placed DEF
lp-place-netlist: lp-place
	$(STAGE) $(LP_FLOW_DIR)/3_netlist.stamp $(LP_FLOW_DIR)/logs/3_netlist.log "$(LP_FLOW_DIR)/3_place.v" \
	    -- $(LP_FLOW_DIR)/3_place.odb flow/write_netlist.tcl $(LP_SCRIPTS) \
	    -- env NETLIST_DB=$(LP_FLOW_DIR)/3_place.odb NETLIST_FILE=$(LP_FLOW_DIR)/3_place.v \
	       $(LP_LAYOUT) flow/write_netlist.tcl

lp-place-equivalence: lp-place-netlist
	$(STAGE) $(LP_DIR)/equiv_place/equivalence.stamp $(LP_DIR)/equiv_place/equivalence.log "$(LP_DIR)/equiv_place/report.json" \
	    -- $(LP_SRC)/rtl $(LP_FLOW_DIR)/3_place.v $(LP_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(LP_SRC)/rtl/files.f $(LP_FLOW_DIR)/3_place.v $(LP_SYNTH_DIR)/stages \
	       $(LP_DIR)/equiv_place $(THREADS)
	@grep -E 'Verdict' $(LP_DIR)/equiv_place/equivalence.log | sed 's/.*Verdict/Verdict/'

lp-early: lp-place
	$(SIGNOFF) run signoff/mvp_lp.toml --early $(LP_FLOW_DIR)/3_place.def --out $(LP_DIR)/signoff_early

# Final netlist, for the scan flush and the equivalence of the layout
lp-netlist: lp-layout
	$(STAGE) $(LP_FINAL_DIR)/6_netlist.stamp $(LP_FINAL_DIR)/logs/6_netlist.log "$(LP_FINAL_DIR)/6_final.v" \
	    -- $(LP_FINAL_DIR)/6_final.odb flow/write_netlist.tcl $(LP_SCRIPTS) \
	    -- env NETLIST_DB=$(LP_FINAL_DIR)/6_final.odb NETLIST_FILE=$(LP_FINAL_DIR)/6_final.v \
	       $(LP_LAYOUT) flow/write_netlist.tcl

lp-equivalence: lp-synth lp-netlist
	$(STAGE) $(LP_DIR)/equiv/equivalence.stamp $(LP_DIR)/equiv/equivalence.log "$(LP_DIR)/equiv/report.json" \
	    -- $(LP_SRC)/rtl $(LP_FINAL_DIR)/6_final.v $(LP_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(LP_SRC)/rtl/files.f $(LP_FINAL_DIR)/6_final.v $(LP_SYNTH_DIR)/stages \
	       $(LP_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(LP_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The project's own checks on the revision: equivalence, scan flush, SLVT share, reset from X,
# the four-state bench, the floorplan's utilization, the macro clock gates, worst paths, hold
# cells and the clock tree with the macro pins behind their gates.
LP_CHECKS_DIR := $(LP_DIR)/checks
LP_REPORTS_DIR := $(LP_DIR)/reports
.PHONY: lp-checks lp-utilization lp-utilization-bad lp-macro-gates lp-macro-gates-bad

# Starting utilization against 52% of the fixed outline; the bad case holds it to 50%.
LP_UTILIZATION := 52.0
lp-utilization: lp-floorplan
	@python3 scripts/start_utilization.py $(LP_FLOW_DIR)/logs/2_floorplan.log --max $(LP_UTILIZATION)

lp-utilization-bad: lp-floorplan
	@if python3 scripts/start_utilization.py $(LP_FLOW_DIR)/logs/2_floorplan.log --max 50.0; then \
	    echo "lp-utilization-bad: the check passed a ceiling of 50%"; exit 1; \
	fi
	@echo "lp-utilization-bad: failed as expected"

# Every macro clock pin behind its own gate, on the revision's final layout unless
# MACRO_GATES_DB names another. The bad case reads revision B0's placed layout, whose macro
# clock pins hang on the clock net.
MACRO_GATES_DB ?= $(LP_FINAL_DIR)/6_final.odb
lp-macro-gates:
	@mkdir -p $(LP_CHECKS_DIR)/macro_gates
	@MACRO_GATES_DB=$(MACRO_GATES_DB) MACRO_GATES_REPORT=$(LP_CHECKS_DIR)/macro_gates/report.txt \
	    timeout 600 $(LAYOUT) scripts/macro_gates.tcl > $(LP_CHECKS_DIR)/macro_gates/log.txt 2>&1; \
	status=$$?; grep -E '^macro-gates (PASS|FAIL)' $(LP_CHECKS_DIR)/macro_gates/log.txt || \
	    { tail -n 5 $(LP_CHECKS_DIR)/macro_gates/log.txt; echo "macro-gates FAIL: no verdict (exit $$status)"; exit 1; }; \
	grep -q '^macro-gates PASS' $(LP_CHECKS_DIR)/macro_gates/log.txt && [ $$status -eq 0 ]

lp-macro-gates-bad: b0-place
	@mkdir -p $(LP_CHECKS_DIR)/macro_gates_bad
	@if $(MAKE) --no-print-directory lp-macro-gates MACRO_GATES_DB=$(B0_FLOW_DIR)/3_place.odb \
	        LP_CHECKS_DIR=$(LP_CHECKS_DIR)/macro_gates_bad > $(LP_CHECKS_DIR)/macro_gates_bad/result.txt 2>&1; then \
	    echo "lp-macro-gates-bad: the check passed revision B0's ungated macro clock pins"; exit 1; \
	fi
	@grep -E '^macro-gates FAIL' $(LP_CHECKS_DIR)/macro_gates_bad/result.txt
	@grep -q '^FAIL u_seq\\/u_ucode0\\/u_macro/clk: driven from the clk port through 0 buffer(s), with no gate' \
	        $(LP_CHECKS_DIR)/macro_gates_bad/macro_gates/report.txt && \
	    echo "lp-macro-gates-bad: failed as expected"

lp-checks: lp lp-netlist
	status=0; \
	$(MAKE) lp-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state power-up CHECKS_DIR=$(LP_CHECKS_DIR) SCAN_NETLIST=$(LP_FINAL_DIR)/6_final.v \
	    SCAN_CHAINS=$(LP_FLOW_DIR)/scan_chains.txt SLVT_NETLIST=$(LP_FINAL_DIR)/6_final.v RESET_RTL=$(LP_SRC)/rtl \
	    DESIGN=$(LP_DIR)/design.json || status=1; \
	$(MAKE) lp-utilization lp-macro-gates lp-reset-bad || status=1; \
	$(MAKE) -k worst-paths hold-cells FLOW_DIR=$(LP_FINAL_DIR) REPORTS_DIR=$(LP_REPORTS_DIR) \
	    CHECKS_DIR=$(LP_CHECKS_DIR) LAYOUT="$(LP_LAYOUT)" || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(LP_FINAL_DIR)/6_final.odb CHECKS_DIR=$(LP_CHECKS_DIR) LAYOUT="$(LP_LAYOUT)" || status=1; \
	exit $$status

# The core reset run without the gather's reset-window patch
LP_RESET_BAD_DIR := $(LP_DIR)/reset-bad
.PHONY: lp-reset-bad
lp-reset-bad:
	$(call reset_bad,$(LP_RESET_BAD_DIR),$(filter-out b0/15_reset_window.patch,$(LP_PATCHES)),a_four_cycles)

# Hand-off views of the revision, beside those of revision B0 and the grade
LP_HANDOFF_DIR ?= build/handoff_lp
.PHONY: lp-handoff
lp-handoff: lp-gds
	mkdir -p $(LP_HANDOFF_DIR)
	$(STAGE) $(LP_HANDOFF_DIR)/slow.stamp $(LP_HANDOFF_DIR)/slow.log \
	    "$(LP_HANDOFF_DIR)/mvp_top_slow.lib $(LP_HANDOFF_DIR)/mvp_top.lef $(LP_HANDOFF_DIR)/mvp_top.v" \
	    -- $(LP_FINAL_DIR)/6_final.odb $(LP_SDC) flow/handoff.tcl flow/corner_liberty.tcl $(LP_SCRIPTS) \
	    -- env HANDOFF_CORNER=slow HANDOFF_DIR=$(LP_HANDOFF_DIR) FLOW_DIR=$(LP_FINAL_DIR) $(LP_LAYOUT) flow/handoff.tcl
	$(STAGE) $(LP_HANDOFF_DIR)/fast.stamp $(LP_HANDOFF_DIR)/fast.log "$(LP_HANDOFF_DIR)/mvp_top_fast.lib" \
	    -- $(LP_FINAL_DIR)/6_final.odb $(LP_SDC) flow/handoff.tcl flow/corner_liberty.tcl $(LP_SCRIPTS) \
	    -- env HANDOFF_CORNER=fast HANDOFF_DIR=$(LP_HANDOFF_DIR) FLOW_DIR=$(LP_FINAL_DIR) $(LP_LAYOUT) flow/handoff.tcl
	cp $(LP_FINAL_DIR)/6_final.gds $(LP_HANDOFF_DIR)/mvp_top.gds
	cp $(LP_SRC)/ucode/mvp_programs.hex $(LP_SRC)/ucode/mvp_programs.svh $(LP_HANDOFF_DIR)/
	python3 scripts/handoff_sdc.py --sdc $(LP_SDC) --late $(LP_HANDOFF_DIR)/clock_latency_slow.txt \
	    --early $(LP_HANDOFF_DIR)/clock_latency_fast.txt --output $(LP_HANDOFF_DIR)/mvp_top_func.sdc
	python3 scripts/handoff_sdc.py --sdc constraints/mvp_shift.sdc --late $(LP_HANDOFF_DIR)/clock_latency_slow.txt \
	    --early $(LP_HANDOFF_DIR)/clock_latency_fast.txt --output $(LP_HANDOFF_DIR)/mvp_top_shift.sdc
	{ echo "# scan_en = 1 shifts every chain, at 200 MHz at most. Every scan flop has only an inverted"; \
	  echo "# output, so a bit inverts at each stage of a chain."; \
	  grep '^chain' $(LP_FLOW_DIR)/scan_chains.txt; } > $(LP_HANDOFF_DIR)/mvp_top_scan_chains.txt
	@ls -l $(LP_HANDOFF_DIR)

# make handoff builds the revision's views too.
handoff: lp-handoff

# Slack at the enables of the revision's new clock gates (those not in revision B0's
# synthesized netlist), grouped by kind and unit: on the placed trial with each new
# gate's clock pin LP_GATE_LEAD ps ahead of its load, and on the tree stage's database.
LP_GATE_LEAD ?= 50
LP_KNOWN_GATES := $(LP_REPORTS_DIR)/tapeout_gates.txt
.PHONY: lp-enable-paths lp-known-gates
lp-known-gates: b0-place
	@mkdir -p $(LP_REPORTS_DIR)
	@sed -n 's/^ *ICG[A-Za-z0-9_]* \\\?\([^ ]*\) *(.*/\1/p' $(B0_SYNTH_DIR)/mvp_top.v > $(LP_KNOWN_GATES)
	@test -s $(LP_KNOWN_GATES) || { echo "lp-enable-paths: no clock gate found in $(B0_SYNTH_DIR)/mvp_top.v"; exit 1; }

define lp_enable_paths
ENABLE_DB=$(1) ENABLE_REPORT=$(LP_REPORTS_DIR)/$(2).txt ENABLE_KNOWN=$(LP_KNOWN_GATES) ENABLE_LEAD=$(3) \
    timeout 1800 $(LP_LAYOUT) scripts/enable_paths.tcl > $(LP_REPORTS_DIR)/$(2).log 2>&1 \
    || { tail -n 5 $(LP_REPORTS_DIR)/$(2).log; echo "enable-paths FAIL: $(1)"; exit 1; }
endef
lp-enable-paths: lp-known-gates lp-place
	@$(call lp_enable_paths,$(LP_FLOW_DIR)/3_place.odb,enable_paths_place,$(LP_GATE_LEAD))
	@sed -n '1,/^$$/p;/^group/,/^$$/p' $(LP_REPORTS_DIR)/enable_paths_place.txt
	@if [ -f $(LP_FLOW_DIR)/4_cts.odb ]; then \
	    $(call lp_enable_paths,$(LP_FLOW_DIR)/4_cts.odb,enable_paths_cts,0); \
	    sed -n '1,/^$$/p;/^group/,/^$$/p' $(LP_REPORTS_DIR)/enable_paths_cts.txt; \
	fi
