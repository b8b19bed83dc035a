# Placed netlist against the RTL, each step redone only when its inputs change

EQUIV_DIR ?= build/equiv
CHECK_EQUIVALENCE := tools/equivalence.sh

.PHONY: equivalence

equivalence: place
	$(STAGE) $(FLOW_DIR)/3_netlist.stamp $(FLOW_DIR)/logs/3_netlist.log "$(FLOW_DIR)/3_place.v" \
	    -- $(FLOW_DIR)/3_place.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- $(LAYOUT) flow/write_netlist.tcl
	$(STAGE) $(EQUIV_DIR)/equivalence.stamp $(EQUIV_DIR)/equivalence.log "$(EQUIV_DIR)/report.json" \
	    -- $(dir $(RTL_LIST)) $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(RTL_LIST) $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/stages $(EQUIV_DIR) $(THREADS)
	@grep -E 'Verdict' $(EQUIV_DIR)/equivalence.log | sed 's/.*Verdict/Verdict/'
