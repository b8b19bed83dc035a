# Flow through global placement, with a stage restarted only when its inputs change

FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
RTL_LIST ?= rtl/files.f
NETLIST := $(SYNTH_DIR)/mvp_top.v
STAGE := scripts/run_stage.sh
FLOW_SCRIPTS := flow/settings.tcl flow/libs.tcl tools/tools.mk

export FLOW_DIR
export SYNTH_NETLIST := $(NETLIST)

.PHONY: synth floorplan place early checks check-floorplan check-floorplan-bad count-cells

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
