# ECO: collocated range check, as patches on a copy of the frozen sources

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# The copy is made anew each time; later stages compare content, not dates.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb ucode design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	sed -E 's#"(rtl|model|tb|ucode)([/"])#"$(ECO_SRC)/\1\2#' $(ECO_SRC)/design.json > $(ECO_DIR)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Synthesis of the patched RTL, for the equivalence of the ECO netlist
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow

.PHONY: eco-synth eco-layout eco

eco-synth: eco-src
	$(STAGE) $(ECO_SYNTH_DIR)/synth.stamp $(ECO_SYNTH_DIR)/synth.log "$(ECO_SYNTH_DIR)/mvp_top.v" \
	    -- $(ECO_SRC)/rtl constraints/mvp_func.sdc tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(ECO_SRC)/rtl/files.f constraints/mvp_func.sdc $(ECO_SYNTH_DIR)

# The ECO stage edits the frozen routed database and writes its own final layout.
eco-layout: final
	$(STAGE) $(ECO_FLOW_DIR)/6_final.stamp $(ECO_FLOW_DIR)/logs/6_final.log "$(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.def" \
	    -- $(FLOW_DIR)/6_final.odb constraints/mvp_func.sdc flow/eco.tcl $(LATE_SCRIPTS) \
	    -- env FROZEN_DIR=$(FLOW_DIR) FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/eco.tcl
	@grep -E '^eco' $(ECO_FLOW_DIR)/logs/6_final.log
