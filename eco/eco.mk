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
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	    move = lambda path: folder + "/" + path if path.split("/")[0] in ("rtl", "model", "tb", "ucode") else path; \
	    design["files"] = [move(path) for path in design["files"]]; \
	    design["inc"] = [move(path) for path in design["inc"]]; \
	    design["model"] = move(design["model"]); \
	    bench = design["bench"]; \
	    [bench.__setitem__(key, [move(path) for path in bench[key]]) for key in ("files", "inc", "data")]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Synthesis of the patched RTL, for the equivalence of the ECO netlist
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow

.PHONY: eco-synth eco-layout eco-gds eco eco-netlist eco-equivalence eco-checks eco-bench-frozen

eco-synth: eco-src
	$(STAGE) $(ECO_SYNTH_DIR)/synth.stamp $(ECO_SYNTH_DIR)/synth.log "$(ECO_SYNTH_DIR)/mvp_top.v" \
	    -- $(ECO_SRC)/rtl constraints/mvp_func.sdc tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(ECO_SRC)/rtl/files.f constraints/mvp_func.sdc $(ECO_SYNTH_DIR)

# The ECO stage edits the frozen routed database; a second session times the changed
# paths and repairs them.
eco-layout: final
	$(STAGE) $(ECO_FLOW_DIR)/6_eco.stamp $(ECO_FLOW_DIR)/logs/6_eco.log "$(ECO_FLOW_DIR)/6_eco.odb" \
	    -- $(FLOW_DIR)/6_final.odb constraints/mvp_func.sdc flow/eco.tcl $(LATE_SCRIPTS) \
	    -- env FROZEN_DIR=$(FLOW_DIR) FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/eco.tcl
	$(STAGE) $(ECO_FLOW_DIR)/6_final.stamp $(ECO_FLOW_DIR)/logs/6_final.log "$(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.def" \
	    -- $(ECO_FLOW_DIR)/6_eco.odb constraints/mvp_func.sdc flow/eco_timing.tcl $(LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/eco_timing.tcl
	@grep -hE '^eco' $(ECO_FLOW_DIR)/logs/6_eco.log $(ECO_FLOW_DIR)/logs/6_final.log

eco-gds: eco-layout
	$(STAGE) $(ECO_FLOW_DIR)/6_final_gds.stamp $(ECO_FLOW_DIR)/logs/6_final_gds.log "$(ECO_FLOW_DIR)/6_final.gds" \
	    -- $(ECO_FLOW_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(ECO_FLOW_DIR)/6_final.def --output $(ECO_FLOW_DIR)/6_final.gds
	@cat $(ECO_FLOW_DIR)/logs/6_final_gds.log
	$(STAGE) $(ECO_FLOW_DIR)/6_final_image.stamp $(ECO_FLOW_DIR)/logs/6_final_image.log "$(ECO_FLOW_DIR)/reports/layout.png" \
	    -- $(ECO_FLOW_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

eco: eco-synth eco-gds

# Netlist of the ECO layout, for its equivalence and scan flush
eco-netlist: eco-layout
	$(STAGE) $(ECO_FLOW_DIR)/6_netlist.stamp $(ECO_FLOW_DIR)/logs/6_netlist.log "$(ECO_FLOW_DIR)/6_final.v" \
	    -- $(ECO_FLOW_DIR)/6_final.odb flow/write_netlist.tcl $(FLOW_SCRIPTS) \
	    -- env NETLIST_DB=$(ECO_FLOW_DIR)/6_final.odb NETLIST_FILE=$(ECO_FLOW_DIR)/6_final.v $(LAYOUT) flow/write_netlist.tcl

# The ECO layout's netlist against the patched RTL
eco-equivalence: eco-synth eco-netlist
	$(STAGE) $(ECO_DIR)/equiv/equivalence.stamp $(ECO_DIR)/equiv/equivalence.log "$(ECO_DIR)/equiv/report.json" \
	    -- $(ECO_SRC)/rtl $(ECO_FLOW_DIR)/6_final.v $(ECO_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(ECO_SRC)/rtl/files.f $(ECO_FLOW_DIR)/6_final.v $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(ECO_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The project's own checks on the ECO's netlist, RTL and layout. The scan chains are the
# frozen layout's, which the ECO keeps.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
eco-checks: eco eco-netlist
	status=0; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NETLIST=$(ECO_FLOW_DIR)/6_final.v \
	    SLVT_NETLIST=$(ECO_FLOW_DIR)/6_final.v RESET_RTL=$(ECO_SRC)/rtl DESIGN=$(ECO_DIR)/design.json || status=1; \
	$(MAKE) eco-bench-frozen || status=1; \
	$(MAKE) -k eco-margin worst-paths hold-cells FLOW_DIR=$(ECO_FLOW_DIR) ECO_MARGIN=0 REPORTS_DIR=$(ECO_DIR)/reports \
	    CHECKS_DIR=$(ECO_CHECKS_DIR) || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(ECO_FLOW_DIR)/6_final.odb CHECKS_DIR=$(ECO_CHECKS_DIR) || status=1; \
	exit $$status

# The new bench cases on the frozen RTL: only the bench patch is applied, and the
# neighbour run, which carries the range cases, must fail there.
ECO_FROZEN_DIR := $(ECO_DIR)/frozen
eco-bench-frozen:
	$(MAKE) --no-print-directory eco-src ECO_DIR=$(ECO_FROZEN_DIR) ECO_PATCHES=eco/20_bench.patch
	@if BENCH_RUNS=neighbours bash tools/bench_four_state.sh $(ECO_FROZEN_DIR)/design.json $(ECO_FROZEN_DIR)/bench \
	        > $(ECO_FROZEN_DIR)/result.txt 2>&1; then \
	    cat $(ECO_FROZEN_DIR)/result.txt; echo "eco-bench-frozen: the range cases passed on the frozen RTL"; exit 1; \
	fi
	@grep -E '^bench-4state' $(ECO_FROZEN_DIR)/result.txt
	@echo "eco-bench-frozen: the range cases fail on the frozen RTL, as expected"
