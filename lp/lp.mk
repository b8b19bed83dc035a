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
LP_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) $(sort $(wildcard lp/*.patch))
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
