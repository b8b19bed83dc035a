# Flow through global placement, with a stage restarted only when its inputs change

FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
RTL_LIST ?= rtl/files.f
NETLIST := $(SYNTH_DIR)/mvp_top.v
STAGE := scripts/run_stage.sh
FLOW_SCRIPTS := flow/settings.tcl flow/libs.tcl tools/tools.mk
LATE_SCRIPTS := flow/corners.tcl flow/corner_liberty.tcl flow/reports.tcl flow/settings.tcl tools/tools.mk

export FLOW_DIR
export SYNTH_NETLIST := $(NETLIST)

.PHONY: synth floorplan place cts route final final-netlist gds early checks check-floorplan check-floorplan-bad count-cells

synth:
	$(STAGE) $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/synth.log "$(NETLIST)" \
	    -- $(dir $(RTL_LIST)) constraints/mvp_func.sdc tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(RTL_LIST) constraints/mvp_func.sdc $(SYNTH_DIR)
	$(STAGE) $(FLOW_DIR)/1_synth.stamp $(FLOW_DIR)/logs/1_synth.log "$(FLOW_DIR)/1_synth.odb" \
	    -- $(NETLIST) constraints/mvp_func.sdc flow/import.tcl $(FLOW_SCRIPTS) \
	    -- $(LAYOUT) flow/import.tcl

floorplan: synth
	$(STAGE) $(FLOW_DIR)/2_floorplan.stamp $(FLOW_DIR)/logs/2_floorplan.log "$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def" \
	    -- $(FLOW_DIR)/1_synth.odb constraints/mvp_func.sdc flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_SCRIPTS) \
	    -- $(LAYOUT) flow/floorplan.tcl
	@grep -E '^(outline|floorplan):' $(FLOW_DIR)/logs/2_floorplan.log

place: floorplan
	$(STAGE) $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/logs/3_place.log "$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def" \
	    -- $(FLOW_DIR)/2_floorplan.odb constraints/mvp_func.sdc flow/place.tcl flow/scan.tcl flow/report_paths.tcl $(FLOW_SCRIPTS) \
	    -- $(LAYOUT) flow/place.tcl
	@grep -E '^(scan|paths|worst slack|tns)' $(FLOW_DIR)/logs/3_place.log

cts: place
	$(STAGE) $(FLOW_DIR)/4_cts.stamp $(FLOW_DIR)/logs/4_cts.log "$(FLOW_DIR)/4_cts.odb" \
	    -- $(FLOW_DIR)/3_place.odb constraints/mvp_func.sdc flow/cts.tcl flow/scan.tcl $(LATE_SCRIPTS) \
	    -- $(LAYOUT) flow/cts.tcl
	@grep -E '^(sram clock|scan|4_cts)' $(FLOW_DIR)/logs/4_cts.log

route: cts
	$(STAGE) $(FLOW_DIR)/5_route.stamp $(FLOW_DIR)/logs/5_route.log "$(FLOW_DIR)/5_route.odb" \
	    -- $(FLOW_DIR)/4_cts.odb constraints/mvp_func.sdc flow/route.tcl $(LATE_SCRIPTS) \
	    -- $(LAYOUT) flow/route.tcl
	@grep -E '^5_|GRT-9011|^Total +[0-9]' $(FLOW_DIR)/logs/5_route.log

final: route
	$(STAGE) $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/logs/6_final.log "$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def" \
	    -- $(FLOW_DIR)/5_route.odb constraints/mvp_func.sdc flow/final.tcl $(LATE_SCRIPTS) \
	    -- $(LAYOUT) flow/final.tcl
	@grep -E '^6_final' $(FLOW_DIR)/logs/6_final.log

# Routed netlist, for the scan flush: the clock tree stage re-stitches the chains, so the
# placed netlist no longer holds their order.
final-netlist: final
	$(STAGE) $(FLOW_DIR)/6_netlist.stamp $(FLOW_DIR)/logs/6_netlist.log "$(FLOW_DIR)/6_final.v" \
	    -- $(FLOW_DIR)/6_final.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(FLOW_DIR)/6_final.odb NETLIST_FILE=$(FLOW_DIR)/6_final.v $(LAYOUT) flow/write_netlist.tcl

# The GDS keeps every cell as an instance of its own layout; the SRAM models have none.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
MERGE_GDS := $(PYTHON) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
    --cells $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    --allow-empty 'fake(ram|regfile).*' --top mvp_top
gds: final
	$(STAGE) $(FLOW_DIR)/6_final_gds.stamp $(FLOW_DIR)/logs/6_final_gds.log "$(FLOW_DIR)/6_final.gds" \
	    -- $(FLOW_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(FLOW_DIR)/6_final.def --output $(FLOW_DIR)/6_final.gds
	@cat $(FLOW_DIR)/logs/6_final_gds.log
	$(STAGE) $(FLOW_DIR)/6_final_image.stamp $(FLOW_DIR)/logs/6_final_image.log "$(FLOW_DIR)/reports/layout.png" \
	    -- $(FLOW_DIR)/6_final.def flow/image.tcl \
	    -- env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

early: place
	$(SIGNOFF) run signoff/mvp.toml --early $(FLOW_DIR)/3_place.def

count-cells: synth
	python3 scripts/count_cells.py $(NETLIST) --output $(SYNTH_DIR)/cell_count.txt

check-floorplan: place
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW_DIR)/2_floorplan.def \
	    --placed $(FLOW_DIR)/3_place.def

# The bad case breaks the floorplan rules on purpose: the check must fail on it.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.tcl \
	        --floorplan tests/cases/bad_floorplan/placed.def --placed tests/cases/bad_floorplan/placed.def \
	        > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -q 'FAIL macro orientation' $(FLOW_DIR)/check_floorplan_bad.txt && \
	    grep -q 'FAIL scan chains' $(FLOW_DIR)/check_floorplan_bad.txt && \
	    grep -q 'FAIL pin sides' $(FLOW_DIR)/check_floorplan_bad.txt && \
	    echo "check-floorplan-bad: failed as expected"

checks: count-cells check-floorplan check-floorplan-bad
