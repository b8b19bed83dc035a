# Release 1.4: revision B0 of the 850 MHz block, laid out anew
#
# The sources are a copy with the range check's, the partner rules' and the AVC repair's
# patches (b0/*.patch). The layout runs the 850 MHz flow of flow/flow.mk on that copy into
# build/b0/flow, and the spare pool into build/b0/final.

B0_DIR ?= build/b0
B0_SRC := $(B0_DIR)/src
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_FLOW_DIR := $(B0_DIR)/flow
B0_FINAL_DIR := $(B0_DIR)/final
B0_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) $(sort $(wildcard b0/*.patch))
B0_FLOW := FLOW_DIR=$(B0_FLOW_DIR) SYNTH_DIR=$(B0_SYNTH_DIR) RTL_LIST=$(B0_SRC)/rtl/files.f

.PHONY: b0-src b0-place b0-base b0-layout b0-gds b0 b0-place-netlist b0-place-equivalence b0-early \
    b0-netlist b0-equivalence b0-checks b0-bench-metal b0-utilization b0-handoff handoff b0-check-floorplan

# The copy is made in a folder of this run's own beside it, and then only changed files are
# written over, so that a check reading the copy in the background never sees it half made.
b0-src:
	@mkdir -p $(B0_DIR); next=$(B0_DIR)/next-$$$$; \
	$(MAKE) --no-print-directory eco-src ECO_DIR=$$next ECO_PATCHES="$(B0_PATCHES)" > $$next.log 2>&1 \
	    || { cat $$next.log; rm -rf $$next $$next.log; exit 1; }; \
	mkdir -p $(B0_SRC) && rsync -a --checksum --delete $$next/src/ $(B0_SRC)/ && \
	sed "s#$$next/src/#$(B0_SRC)/#g" $$next/design.json > $$next/design.b0.json && \
	{ cmp -s $$next/design.b0.json $(B0_DIR)/design.json || mv $$next/design.b0.json $(B0_DIR)/design.json; }; \
	status=$$?; tail -n 1 $$next.log; rm -rf $$next $$next.log; \
	[ $$status -eq 0 ] && echo "b0-src: $(B0_SRC) and $(B0_DIR)/design.json up to date"

# Synthesis and the 850 MHz stages, as for the frozen design
b0-place: b0-src
	@$(MAKE) --no-print-directory place $(B0_FLOW)

b0-base: b0-src
	@$(MAKE) --no-print-directory final $(B0_FLOW)

# The spare pool of release 1.1 is the last stage before the GDS.
b0-layout: b0-base
	$(STAGE) $(B0_FINAL_DIR)/6_final.stamp $(B0_FINAL_DIR)/logs/6_final.log \
	    "$(B0_FINAL_DIR)/6_final.odb $(B0_FINAL_DIR)/6_final.def" \
	    -- $(B0_FLOW_DIR)/6_final.odb flow/spare.tcl $(FLOW_SCRIPTS) \
	    -- env START_DIR=$(B0_FLOW_DIR) FLOW_DIR=$(B0_FINAL_DIR) $(LAYOUT) flow/spare.tcl
	@grep -h '^spare:' $(B0_FINAL_DIR)/logs/6_final.log

b0-gds: b0-layout
	$(STAGE) $(B0_FINAL_DIR)/6_final_gds.stamp $(B0_FINAL_DIR)/logs/6_final_gds.log "$(B0_FINAL_DIR)/6_final.gds" \
	    -- $(B0_FINAL_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(B0_FINAL_DIR)/6_final.def --output $(B0_FINAL_DIR)/6_final.gds
	$(STAGE) $(B0_FINAL_DIR)/6_final_image.stamp $(B0_FINAL_DIR)/logs/6_final_image.log "$(B0_FINAL_DIR)/reports/layout.png" \
	    -- $(B0_FINAL_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(B0_FINAL_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

b0: b0-gds

# Placed netlist against the revision's RTL, and the early sign-off check on the placed DEF
b0-place-netlist: b0-place
	$(STAGE) $(B0_FLOW_DIR)/3_netlist.stamp $(B0_FLOW_DIR)/logs/3_netlist.log "$(B0_FLOW_DIR)/3_place.v" \
	    -- $(B0_FLOW_DIR)/3_place.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(B0_FLOW_DIR)/3_place.odb NETLIST_FILE=$(B0_FLOW_DIR)/3_place.v \
	       $(LAYOUT) flow/write_netlist.tcl

b0-place-equivalence: b0-place-netlist
	$(STAGE) $(B0_DIR)/equiv_place/equivalence.stamp $(B0_DIR)/equiv_place/equivalence.log "$(B0_DIR)/equiv_place/report.json" \
	    -- $(B0_SRC)/rtl $(B0_FLOW_DIR)/3_place.v $(B0_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(B0_SRC)/rtl/files.f $(B0_FLOW_DIR)/3_place.v $(B0_SYNTH_DIR)/stages \
	       $(B0_DIR)/equiv_place $(THREADS)
	@grep -E 'Verdict' $(B0_DIR)/equiv_place/equivalence.log | sed 's/.*Verdict/Verdict/'

b0-early: b0-place
	$(SIGNOFF) run signoff/mvp_b0.toml --early $(B0_FLOW_DIR)/3_place.def --out $(B0_DIR)/signoff_early

# Final netlist, for the scan flush and the equivalence of the layout
b0-netlist: b0-layout
	$(STAGE) $(B0_FINAL_DIR)/6_netlist.stamp $(B0_FINAL_DIR)/logs/6_netlist.log "$(B0_FINAL_DIR)/6_final.v" \
	    -- $(B0_FINAL_DIR)/6_final.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(B0_FINAL_DIR)/6_final.odb NETLIST_FILE=$(B0_FINAL_DIR)/6_final.v \
	       $(LAYOUT) flow/write_netlist.tcl

b0-equivalence: b0-base b0-netlist
	$(STAGE) $(B0_DIR)/equiv/equivalence.stamp $(B0_DIR)/equiv/equivalence.log "$(B0_DIR)/equiv/report.json" \
	    -- $(B0_SRC)/rtl $(B0_FINAL_DIR)/6_final.v $(B0_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(B0_SRC)/rtl/files.f $(B0_FINAL_DIR)/6_final.v $(B0_SYNTH_DIR)/stages \
	       $(B0_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(B0_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The AVC cases on the metal ECO's RTL and programs: only the bench patch of the revision is
# applied, and the AVC run, which carries the cases, must fail there.
B0_METAL_BENCH_DIR := $(B0_DIR)/metal-bench
B0_NEW_CASES := avc_median_a_without_list avc_median_c_without_list_spatial avc_median_c_without_list_temporal \
    avc_direct_8x8_spatial
b0-bench-metal:
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(B0_METAL_BENCH_DIR) \
	    ECO_PATCHES="$(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) b0/30_bench.patch"
	@if BENCH_RUNS=avc bash tools/bench_four_state.sh $(B0_METAL_BENCH_DIR)/design.json \
	        $(B0_METAL_BENCH_DIR)/bench > $(B0_METAL_BENCH_DIR)/result.txt 2>&1; then \
	    cat $(B0_METAL_BENCH_DIR)/result.txt; echo "b0-bench-metal: the AVC cases passed on the metal ECO's RTL"; exit 1; \
	fi
	@grep -E '^bench-4state' $(B0_METAL_BENCH_DIR)/result.txt
	@for name in $(B0_NEW_CASES); do \
	    grep -q "^CASE $$name FAIL$$" $(B0_METAL_BENCH_DIR)/bench/avc*.log || \
	        { echo "b0-bench-metal: $$name did not fail on the metal ECO's RTL and programs"; exit 1; }; \
	done
	@echo "b0-bench-metal: the AVC cases fail on the metal ECO's RTL and programs, as expected"

# The core reset run without a reset-window patch must fail on the assertion that the patch
# corrects: $(call reset_bad,folder,patches,assertion)
define reset_bad
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(1) ECO_PATCHES="$(2)" > /dev/null
	@if BENCH_RUNS=core_reset bash tools/bench_four_state.sh $(1)/design.json $(1)/bench > $(1)/result.txt 2>&1; then \
	    cat $(1)/result.txt; echo "$@: the core reset run passed without the patch for $(3)"; exit 1; \
	fi
	@grep -E '^bench-4state' $(1)/result.txt
	@grep -q 'Scope: .*\.$(3)$$' $(1)/bench/core_reset*.log || \
	    { echo "$@: the core reset run did not fail on $(3)"; exit 1; }
	@echo "$@: the core reset run fails on $(3) without its patch, as expected"
endef

B0_RESET_BAD_DIR := $(B0_DIR)/reset-bad
.PHONY: b0-reset-bad
b0-reset-bad:
	$(call reset_bad,$(B0_RESET_BAD_DIR),$(filter-out b0/15_reset_window.patch,$(B0_PATCHES)),a_four_cycles)

# Placed design against the floorplan and scan targets
b0-check-floorplan: b0-src
	@$(MAKE) --no-print-directory check-floorplan $(B0_FLOW)

# Starting utilization against 52% of the fixed outline
b0-utilization: b0-place
	@python3 scripts/start_utilization.py $(B0_FLOW_DIR)/logs/2_floorplan.log --max 52.0

# The project's own checks on the revision
B0_CHECKS_DIR := $(B0_DIR)/checks
b0-checks: b0 b0-netlist
	status=0; \
	$(MAKE) b0-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state power-up CHECKS_DIR=$(B0_CHECKS_DIR) SCAN_NETLIST=$(B0_FINAL_DIR)/6_final.v \
	    SCAN_CHAINS=$(B0_FLOW_DIR)/scan_chains.txt SLVT_NETLIST=$(B0_FINAL_DIR)/6_final.v RESET_RTL=$(B0_SRC)/rtl \
	    DESIGN=$(B0_DIR)/design.json || status=1; \
	$(MAKE) b0-bench-metal b0-reset-bad b0-utilization || status=1; \
	$(MAKE) -k worst-paths hold-cells FLOW_DIR=$(B0_FINAL_DIR) REPORTS_DIR=$(B0_DIR)/reports \
	    CHECKS_DIR=$(B0_CHECKS_DIR) || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(B0_FINAL_DIR)/6_final.odb CHECKS_DIR=$(B0_CHECKS_DIR) || status=1; \
	exit $$status

# Hand-off views of the revision: GDS, netlist, LEF and Liberty at SS and FF, an SDC for each
# mode that stands alone, the scan chains, and the program image with its entry addresses
B0_HANDOFF_DIR ?= build/handoff
handoff: b0-handoff
b0-handoff: b0-gds b0-src
	mkdir -p $(B0_HANDOFF_DIR)
	$(STAGE) $(B0_HANDOFF_DIR)/slow.stamp $(B0_HANDOFF_DIR)/slow.log \
	    "$(B0_HANDOFF_DIR)/mvp_top_slow.lib $(B0_HANDOFF_DIR)/mvp_top.lef $(B0_HANDOFF_DIR)/mvp_top.v" \
	    -- $(B0_FINAL_DIR)/6_final.odb constraints/mvp_func.sdc flow/handoff.tcl flow/corner_liberty.tcl $(FLOW_SCRIPTS) \
	    -- env HANDOFF_CORNER=slow HANDOFF_DIR=$(B0_HANDOFF_DIR) FLOW_DIR=$(B0_FINAL_DIR) $(LAYOUT) flow/handoff.tcl
	$(STAGE) $(B0_HANDOFF_DIR)/fast.stamp $(B0_HANDOFF_DIR)/fast.log "$(B0_HANDOFF_DIR)/mvp_top_fast.lib" \
	    -- $(B0_FINAL_DIR)/6_final.odb constraints/mvp_func.sdc flow/handoff.tcl flow/corner_liberty.tcl $(FLOW_SCRIPTS) \
	    -- env HANDOFF_CORNER=fast HANDOFF_DIR=$(B0_HANDOFF_DIR) FLOW_DIR=$(B0_FINAL_DIR) $(LAYOUT) flow/handoff.tcl
	cp $(B0_FINAL_DIR)/6_final.gds $(B0_HANDOFF_DIR)/mvp_top.gds
	cp $(B0_SRC)/ucode/mvp_programs.hex $(B0_SRC)/ucode/mvp_programs.svh $(B0_HANDOFF_DIR)/
	for mode in func shift; do \
	    python3 scripts/handoff_sdc.py --sdc constraints/mvp_$$mode.sdc --late $(B0_HANDOFF_DIR)/clock_latency_slow.txt \
	        --early $(B0_HANDOFF_DIR)/clock_latency_fast.txt --output $(B0_HANDOFF_DIR)/mvp_top_$$mode.sdc || exit 1; \
	done
	{ echo "# scan_en = 1 shifts every chain, at 200 MHz at most. Every scan flop has only an inverted"; \
	  echo "# output, so a bit inverts at each stage of a chain."; \
	  grep '^chain' $(B0_FLOW_DIR)/scan_chains.txt; } > $(B0_HANDOFF_DIR)/mvp_top_scan_chains.txt
	@ls -l $(B0_HANDOFF_DIR)
