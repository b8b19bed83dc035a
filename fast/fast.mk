# Release 1.2: the 1 GHz grade mvp_fast, a level of its own
#
# The grade's sources are a copy with the range check's and the partner rules' patches and
# then the grade's own (fast/*.patch). Its layout runs the 850 MHz stage scripts through
# flow/fast/stage.tcl, with the grade's settings and constraints, into build/fast/flow.
# The trial is the release 1.1 RTL without the grade's patches, synthesized, placed and
# timed at 1 GHz, in build/fast-trial.

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch)) $(sort $(wildcard b0/*.patch)) \
    $(sort $(wildcard fast/*.patch))
FAST_SDC := constraints/fast/mvp_func.sdc
FAST_SCRIPTS := flow/fast/stage.sh flow/fast/stage.tcl flow/fast/settings.tcl $(FLOW_SCRIPTS)
FAST_LATE_SCRIPTS := flow/fast/stage.sh flow/fast/stage.tcl flow/fast/settings.tcl $(LATE_SCRIPTS)
# A script of the 850 MHz flow run for the grade: $(FAST_LAYOUT) SCRIPT
FAST_LAYOUT := bash flow/fast/stage.sh $(LAYOUT)
FAST_STAGE_RUN = $(FAST_LAYOUT) $(1)

TRIAL_DIR ?= build/fast-trial
TRIAL_SRC := $(TRIAL_DIR)/src
TRIAL_FLOW_DIR := $(TRIAL_DIR)/flow
TRIAL_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal/*.patch))

.PHONY: fast-trial-src fast-trial-synth fast-trial-place fast-trial-groups fast-trial

# Trial: the release 1.1 RTL at 1 GHz. fast-trial-src writes the copy; the later targets
# take whatever copy $(TRIAL_DIR)/src holds, so that an RTL change can be judged at
# placement in a folder of its own (TRIAL_DIR=...).
fast-trial-src:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(TRIAL_DIR) ECO_PATCHES="$(TRIAL_PATCHES)"

fast-trial-synth:
	$(STAGE) $(TRIAL_DIR)/synth/synth.stamp $(TRIAL_DIR)/synth/synth.log "$(TRIAL_DIR)/synth/mvp_top.v" \
	    -- $(TRIAL_SRC)/rtl $(FAST_SDC) tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(TRIAL_SRC)/rtl/files.f $(FAST_SDC) $(TRIAL_DIR)/synth
	$(STAGE) $(TRIAL_FLOW_DIR)/1_synth.stamp $(TRIAL_FLOW_DIR)/logs/1_synth.log "$(TRIAL_FLOW_DIR)/1_synth.odb" \
	    -- $(TRIAL_DIR)/synth/mvp_top.v $(FAST_SDC) flow/import.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(TRIAL_FLOW_DIR) SYNTH_NETLIST=$(TRIAL_DIR)/synth/mvp_top.v $(call FAST_STAGE_RUN,flow/import.tcl)

fast-trial-place: fast-trial-synth
	$(STAGE) $(TRIAL_FLOW_DIR)/2_floorplan.stamp $(TRIAL_FLOW_DIR)/logs/2_floorplan.log \
	    "$(TRIAL_FLOW_DIR)/2_floorplan.odb $(TRIAL_FLOW_DIR)/2_floorplan.def" \
	    -- $(TRIAL_FLOW_DIR)/1_synth.odb $(FAST_SDC) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(TRIAL_FLOW_DIR) $(call FAST_STAGE_RUN,flow/floorplan.tcl)
	@grep -E '^(outline|floorplan):' $(TRIAL_FLOW_DIR)/logs/2_floorplan.log
	$(STAGE) $(TRIAL_FLOW_DIR)/3_place.stamp $(TRIAL_FLOW_DIR)/logs/3_place.log \
	    "$(TRIAL_FLOW_DIR)/3_place.odb $(TRIAL_FLOW_DIR)/3_place.def" \
	    -- $(TRIAL_FLOW_DIR)/2_floorplan.odb $(FAST_SDC) flow/place.tcl flow/scan.tcl flow/report_paths.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(TRIAL_FLOW_DIR) $(call FAST_STAGE_RUN,flow/place.tcl)
	@grep -E '^(scan|paths|worst slack|tns)' $(TRIAL_FLOW_DIR)/logs/3_place.log

# Endpoints under 176 ps at 850 MHz or failing at 1 GHz on the placed trial, by start and
# end unit, with the named paths of fast/trial_paths.tcl
TRIAL_REPORTS := $(TRIAL_DIR)/reports
TRIAL_NAMED ?= fast/trial_paths.tcl
# $(1) SDC, $(2) slack threshold in ps, $(3) table name
define trial_table
GROUP_DB=$(TRIAL_FLOW_DIR)/3_place.odb GROUP_SDC=$(1) GROUP_LIMIT=$(2) GROUP_NAMED=$(TRIAL_NAMED) \
    GROUP_TSV=$(TRIAL_REPORTS)/$(3).tsv timeout 1800 $(LAYOUT) scripts/path_groups.tcl > $(TRIAL_REPORTS)/$(3).log 2>&1 \
    || { tail -n 5 $(TRIAL_REPORTS)/$(3).log; echo "path-groups FAIL: $(3), see $(TRIAL_REPORTS)/$(3).log"; exit 1; }
endef
fast-trial-groups: fast-trial-place
	@mkdir -p $(TRIAL_REPORTS)
	@rm -f $(TRIAL_REPORTS)/paths_*.tsv $(TRIAL_REPORTS)/path_groups.txt
	@status=0; \
	( $(call trial_table,constraints/mvp_func.sdc,176,paths_850) ) & slow=$$!; \
	( $(call trial_table,$(FAST_SDC),176,paths_1000) ) & fast=$$!; \
	for job in $$slow $$fast; do wait $$job || status=1; done; \
	exit $$status
	python3 scripts/path_groups.py --slow-clock $(TRIAL_REPORTS)/paths_850.tsv --fast-clock $(TRIAL_REPORTS)/paths_1000.tsv \
	    --output $(TRIAL_REPORTS)/path_groups.txt \
	    --title "Setup endpoints at SS on $(TRIAL_FLOW_DIR)/3_place.odb (placed, ideal clocks), RTL $(TRIAL_SRC)"

fast-trial: fast-trial-src
	$(MAKE) fast-trial-groups

# The grade: sources, synthesis and the layout through the spare pool
FAST_FINAL_DIR := $(FAST_DIR)/final
FAST_NETLIST := $(FAST_SYNTH_DIR)/mvp_top.v

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-cts fast-route fast-base fast-layout fast-gds fast \
    fast-place-netlist fast-place-equivalence fast-early fast-netlist fast-equivalence

# The copy is made in a folder of this run's own beside it, and then only changed files are
# written over, so that a check reading the copy in the background never sees it half made.
fast-src:
	@mkdir -p $(FAST_DIR); next=$(FAST_DIR)/next-$$$$; \
	$(MAKE) --no-print-directory eco-src ECO_DIR=$$next ECO_PATCHES="$(FAST_PATCHES)" > $$next.log 2>&1 \
	    || { cat $$next.log; rm -rf $$next $$next.log; exit 1; }; \
	mkdir -p $(FAST_SRC) && rsync -a --checksum --delete $$next/src/ $(FAST_SRC)/ && \
	sed "s#$$next/src/#$(FAST_SRC)/#g" $$next/design.json > $$next/design.fast.json && \
	{ cmp -s $$next/design.fast.json $(FAST_DIR)/design.json || mv $$next/design.fast.json $(FAST_DIR)/design.json; }; \
	status=$$?; tail -n 1 $$next.log; rm -rf $$next $$next.log; \
	[ $$status -eq 0 ] && echo "fast-src: $(FAST_SRC) and $(FAST_DIR)/design.json up to date"

fast-synth: fast-src
	$(STAGE) $(FAST_SYNTH_DIR)/synth.stamp $(FAST_SYNTH_DIR)/synth.log "$(FAST_NETLIST)" \
	    -- $(FAST_SRC)/rtl $(FAST_SDC) tools/synth.tcl tools/tools.mk \
	    -- $(SYNTHESIZE) $(FAST_SRC)/rtl/files.f $(FAST_SDC) $(FAST_SYNTH_DIR)
	$(STAGE) $(FAST_FLOW_DIR)/1_synth.stamp $(FAST_FLOW_DIR)/logs/1_synth.log "$(FAST_FLOW_DIR)/1_synth.odb" \
	    -- $(FAST_NETLIST) $(FAST_SDC) flow/import.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) SYNTH_NETLIST=$(FAST_NETLIST) $(call FAST_STAGE_RUN,flow/import.tcl)

fast-floorplan: fast-synth
	$(STAGE) $(FAST_FLOW_DIR)/2_floorplan.stamp $(FAST_FLOW_DIR)/logs/2_floorplan.log \
	    "$(FAST_FLOW_DIR)/2_floorplan.odb $(FAST_FLOW_DIR)/2_floorplan.def" \
	    -- $(FAST_FLOW_DIR)/1_synth.odb $(FAST_SDC) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) $(call FAST_STAGE_RUN,flow/floorplan.tcl)
	@grep -E '^(outline|floorplan|keep-outs: [0-9]+ coll)' $(FAST_FLOW_DIR)/logs/2_floorplan.log

fast-place: fast-floorplan
	$(STAGE) $(FAST_FLOW_DIR)/3_place.stamp $(FAST_FLOW_DIR)/logs/3_place.log \
	    "$(FAST_FLOW_DIR)/3_place.odb $(FAST_FLOW_DIR)/3_place.def" \
	    -- $(FAST_FLOW_DIR)/2_floorplan.odb $(FAST_SDC) flow/place.tcl flow/scan.tcl flow/report_paths.tcl $(FAST_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) $(call FAST_STAGE_RUN,flow/place.tcl)
	@grep -E '^(scan|paths|worst slack|tns)' $(FAST_FLOW_DIR)/logs/3_place.log

fast-cts: fast-place
	$(STAGE) $(FAST_FLOW_DIR)/4_cts.stamp $(FAST_FLOW_DIR)/logs/4_cts.log "$(FAST_FLOW_DIR)/4_cts.odb" \
	    -- $(FAST_FLOW_DIR)/3_place.odb $(FAST_SDC) flow/fast/cts.tcl flow/scan.tcl $(FAST_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) $(call FAST_STAGE_RUN,flow/fast/cts.tcl)
	@grep -E '^(sram clock|scan|4_cts)' $(FAST_FLOW_DIR)/logs/4_cts.log

fast-route: fast-cts
	$(STAGE) $(FAST_FLOW_DIR)/5_route.stamp $(FAST_FLOW_DIR)/logs/5_route.log "$(FAST_FLOW_DIR)/5_route.odb" \
	    -- $(FAST_FLOW_DIR)/4_cts.odb $(FAST_SDC) flow/route.tcl $(FAST_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) $(call FAST_STAGE_RUN,flow/route.tcl)
	@grep -E '^5_|GRT-9011|^Total +[0-9]' $(FAST_FLOW_DIR)/logs/5_route.log

fast-base: fast-route
	$(STAGE) $(FAST_FLOW_DIR)/6_final.stamp $(FAST_FLOW_DIR)/logs/6_final.log \
	    "$(FAST_FLOW_DIR)/6_final.odb $(FAST_FLOW_DIR)/6_final.def" \
	    -- $(FAST_FLOW_DIR)/5_route.odb $(FAST_SDC) flow/final.tcl $(FAST_LATE_SCRIPTS) \
	    -- env FLOW_DIR=$(FAST_FLOW_DIR) $(call FAST_STAGE_RUN,flow/final.tcl)
	@grep -E '^6_final' $(FAST_FLOW_DIR)/logs/6_final.log

# The spare pool of release 1.1 is the base's last stage before the GDS.
fast-layout: fast-base
	$(STAGE) $(FAST_FINAL_DIR)/6_final.stamp $(FAST_FINAL_DIR)/logs/6_final.log \
	    "$(FAST_FINAL_DIR)/6_final.odb $(FAST_FINAL_DIR)/6_final.def" \
	    -- $(FAST_FLOW_DIR)/6_final.odb flow/spare.tcl $(FAST_SCRIPTS) \
	    -- env START_DIR=$(FAST_FLOW_DIR) FLOW_DIR=$(FAST_FINAL_DIR) $(call FAST_STAGE_RUN,flow/spare.tcl)
	@grep -h '^spare:' $(FAST_FINAL_DIR)/logs/6_final.log

fast-gds: fast-layout
	$(STAGE) $(FAST_FINAL_DIR)/6_final_gds.stamp $(FAST_FINAL_DIR)/logs/6_final_gds.log "$(FAST_FINAL_DIR)/6_final.gds" \
	    -- $(FAST_FINAL_DIR)/6_final.def flow/merge_gds.py \
	    -- $(MERGE_GDS) --def $(FAST_FINAL_DIR)/6_final.def --output $(FAST_FINAL_DIR)/6_final.gds
	$(STAGE) $(FAST_FINAL_DIR)/6_final_image.stamp $(FAST_FINAL_DIR)/logs/6_final_image.log "$(FAST_FINAL_DIR)/reports/layout.png" \
	    -- $(FAST_FINAL_DIR)/6_final.def flow/image.tcl \
	    -- env FLOW_DIR=$(FAST_FINAL_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

fast: fast-synth fast-gds

# Placed netlist against the grade's RTL, and the early sign-off check on the placed DEF
fast-place-netlist: fast-place
	$(STAGE) $(FAST_FLOW_DIR)/3_netlist.stamp $(FAST_FLOW_DIR)/logs/3_netlist.log "$(FAST_FLOW_DIR)/3_place.v" \
	    -- $(FAST_FLOW_DIR)/3_place.odb flow/write_netlist.tcl $(FAST_SCRIPTS) \
	    -- env NETLIST_DB=$(FAST_FLOW_DIR)/3_place.odb NETLIST_FILE=$(FAST_FLOW_DIR)/3_place.v \
	       $(call FAST_STAGE_RUN,flow/write_netlist.tcl)

fast-place-equivalence: fast-place-netlist
	$(STAGE) $(FAST_DIR)/equiv_place/equivalence.stamp $(FAST_DIR)/equiv_place/equivalence.log "$(FAST_DIR)/equiv_place/report.json" \
	    -- $(FAST_SRC)/rtl $(FAST_FLOW_DIR)/3_place.v $(FAST_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(FAST_SRC)/rtl/files.f $(FAST_FLOW_DIR)/3_place.v $(FAST_SYNTH_DIR)/stages \
	       $(FAST_DIR)/equiv_place $(THREADS)
	@grep -E 'Verdict' $(FAST_DIR)/equiv_place/equivalence.log | sed 's/.*Verdict/Verdict/'

fast-early: fast-place
	$(SIGNOFF) run signoff/mvp_fast.toml --early $(FAST_FLOW_DIR)/3_place.def --out $(FAST_DIR)/signoff_early

# Final netlist, for the scan flush and the equivalence of the layout
fast-netlist: fast-layout
	$(STAGE) $(FAST_FINAL_DIR)/6_netlist.stamp $(FAST_FINAL_DIR)/logs/6_netlist.log "$(FAST_FINAL_DIR)/6_final.v" \
	    -- $(FAST_FINAL_DIR)/6_final.odb flow/write_netlist.tcl $(FAST_SCRIPTS) \
	    -- env NETLIST_DB=$(FAST_FINAL_DIR)/6_final.odb NETLIST_FILE=$(FAST_FINAL_DIR)/6_final.v \
	       $(call FAST_STAGE_RUN,flow/write_netlist.tcl)

fast-equivalence: fast-synth fast-netlist
	$(STAGE) $(FAST_DIR)/equiv/equivalence.stamp $(FAST_DIR)/equiv/equivalence.log "$(FAST_DIR)/equiv/report.json" \
	    -- $(FAST_SRC)/rtl $(FAST_FINAL_DIR)/6_final.v $(FAST_SYNTH_DIR)/stages $(CHECK_EQUIVALENCE) tools/equivalence.mk tools/tools.mk \
	    -- bash $(CHECK_EQUIVALENCE) $(FAST_SRC)/rtl/files.f $(FAST_FINAL_DIR)/6_final.v $(FAST_SYNTH_DIR)/stages \
	       $(FAST_DIR)/equiv $(THREADS)
	@grep -E 'Verdict' $(FAST_DIR)/equiv/equivalence.log | sed 's/.*Verdict/Verdict/'

# The project's own checks on the grade: equivalence, scan flush, SLVT share, reset from X,
# the four-state bench, the floorplan's utilization, worst paths, hold cells and the clock
# tree at 1 GHz. The check scripts run through the grade's settings and constraints.
FAST_CHECKS_DIR := $(FAST_DIR)/checks
FAST_REPORTS_DIR := $(FAST_DIR)/reports
.PHONY: fast-checks fast-utilization fast-utilization-bad

# Starting utilization against 52% of the fixed outline; the bad case holds it to 50%.
FAST_UTILIZATION := 52.0
fast-utilization: fast-floorplan
	@python3 scripts/start_utilization.py $(FAST_FLOW_DIR)/logs/2_floorplan.log --max $(FAST_UTILIZATION)

fast-utilization-bad: fast-floorplan
	@if python3 scripts/start_utilization.py $(FAST_FLOW_DIR)/logs/2_floorplan.log --max 50.0; then \
	    echo "fast-utilization-bad: the check passed a ceiling of 50%"; exit 1; \
	fi
	@echo "fast-utilization-bad: failed as expected"

fast-checks: fast fast-netlist
	status=0; \
	$(MAKE) fast-equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state power-up CHECKS_DIR=$(FAST_CHECKS_DIR) \
	    SCAN_NETLIST=$(FAST_FINAL_DIR)/6_final.v SCAN_CHAINS=$(FAST_FLOW_DIR)/scan_chains.txt \
	    SLVT_NETLIST=$(FAST_FINAL_DIR)/6_final.v RESET_RTL=$(FAST_SRC)/rtl DESIGN=$(FAST_DIR)/design.json || status=1; \
	$(MAKE) fast-utilization fast-power-up-bad fast-reset-bad || status=1; \
	$(MAKE) -k worst-paths hold-cells FLOW_DIR=$(FAST_FINAL_DIR) REPORTS_DIR=$(FAST_REPORTS_DIR) \
	    CHECKS_DIR=$(FAST_CHECKS_DIR) LAYOUT="$(FAST_LAYOUT)" || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(FAST_FINAL_DIR)/6_final.odb CHECKS_DIR=$(FAST_CHECKS_DIR) LAYOUT="$(FAST_LAYOUT)" || status=1; \
	exit $$status

# The power-up run on the grade's RTL with the collocated assertions of release 1.2, which
# check the capture and hold registers' power-up contents, must fail on a_hold_zero.
FAST_POWER_UP_BAD_DIR := $(FAST_DIR)/power_up_bad
.PHONY: fast-power-up fast-power-up-bad
fast-power-up: fast-src
	@$(MAKE) --no-print-directory power-up DESIGN=$(FAST_DIR)/design.json CHECKS_DIR=$(FAST_CHECKS_DIR)

fast-power-up-bad:
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(FAST_POWER_UP_BAD_DIR) \
	    ECO_PATCHES="$(FAST_PATCHES) tests/cases/power_up_unchecked_start.patch" > /dev/null
	@if bash tools/power_up_random.sh $(FAST_POWER_UP_BAD_DIR)/design.json $(FAST_POWER_UP_BAD_DIR)/run $(BENCH_JOBS) \
	        > $(FAST_POWER_UP_BAD_DIR)/result.txt 2>&1; then \
	    echo "fast-power-up-bad: the run passed the release 1.2 assertions"; exit 1; \
	fi
	@grep -E '^power-up FAIL:' $(FAST_POWER_UP_BAD_DIR)/result.txt
	@grep -q '^power-up FAIL seed .*a_hold_zero' $(FAST_POWER_UP_BAD_DIR)/result.txt && \
	    echo "fast-power-up-bad: failed on a_hold_zero, as expected"

# The core reset run without the gather's and then without the scaling unit's reset-window patch
FAST_RESET_BAD_DIR := $(FAST_DIR)/reset-bad
.PHONY: fast-reset-bad
fast-reset-bad:
	$(call reset_bad,$(FAST_RESET_BAD_DIR)/gather,$(filter-out b0/15_reset_window.patch,$(FAST_PATCHES)),a_four_cycles)
	$(call reset_bad,$(FAST_RESET_BAD_DIR)/scale,$(filter-out fast/40_reset_window.patch,$(FAST_PATCHES)),a_six_stages)

# The path-group report fails on a named path that matches no pin.
.PHONY: path-groups-bad
path-groups-bad: fast-place
	@mkdir -p $(FAST_DIR)/path_groups_bad
	@if GROUP_DB=$(FAST_FLOW_DIR)/3_place.odb GROUP_SDC=$(FAST_SDC) GROUP_LIMIT=0 GROUP_NAMED=tests/cases/trial_paths_bad.tcl \
	        GROUP_TSV=$(FAST_DIR)/path_groups_bad/paths.tsv timeout 1800 $(LAYOUT) scripts/path_groups.tcl \
	        > $(FAST_DIR)/path_groups_bad/result.txt 2>&1; then \
	    echo "path-groups-bad: the report passed a named path that matches no pin"; exit 1; \
	fi
	@grep -E 'nothing matches u_seq/no_such_register' $(FAST_DIR)/path_groups_bad/result.txt | tail -n 1
	@echo "path-groups-bad: failed as expected"

# Hand-off views of the grade, beside those of revision B0
FAST_HANDOFF_DIR ?= build/handoff_fast
.PHONY: fast-handoff
fast-handoff: fast-gds
	mkdir -p $(FAST_HANDOFF_DIR)
	rm -f $(FAST_HANDOFF_DIR)/mvp_func.sdc $(FAST_HANDOFF_DIR)/mvp_shift.sdc
	$(STAGE) $(FAST_HANDOFF_DIR)/slow.stamp $(FAST_HANDOFF_DIR)/slow.log \
	    "$(FAST_HANDOFF_DIR)/mvp_top_slow.lib $(FAST_HANDOFF_DIR)/mvp_top.lef $(FAST_HANDOFF_DIR)/mvp_top.v" \
	    -- $(FAST_FINAL_DIR)/6_final.odb $(FAST_SDC) flow/handoff.tcl flow/corner_liberty.tcl $(FAST_SCRIPTS) \
	    -- env HANDOFF_CORNER=slow HANDOFF_DIR=$(FAST_HANDOFF_DIR) FLOW_DIR=$(FAST_FINAL_DIR) $(FAST_LAYOUT) flow/handoff.tcl
	$(STAGE) $(FAST_HANDOFF_DIR)/fast.stamp $(FAST_HANDOFF_DIR)/fast.log "$(FAST_HANDOFF_DIR)/mvp_top_fast.lib" \
	    -- $(FAST_FINAL_DIR)/6_final.odb $(FAST_SDC) flow/handoff.tcl flow/corner_liberty.tcl $(FAST_SCRIPTS) \
	    -- env HANDOFF_CORNER=fast HANDOFF_DIR=$(FAST_HANDOFF_DIR) FLOW_DIR=$(FAST_FINAL_DIR) $(FAST_LAYOUT) flow/handoff.tcl
	cp $(FAST_FINAL_DIR)/6_final.gds $(FAST_HANDOFF_DIR)/mvp_top.gds
	cp $(FAST_SRC)/ucode/mvp_programs.hex $(FAST_SRC)/ucode/mvp_programs.svh $(FAST_HANDOFF_DIR)/
	python3 scripts/handoff_sdc.py --sdc $(FAST_SDC) --late $(FAST_HANDOFF_DIR)/clock_latency_slow.txt \
	    --early $(FAST_HANDOFF_DIR)/clock_latency_fast.txt --output $(FAST_HANDOFF_DIR)/mvp_top_func.sdc
	python3 scripts/handoff_sdc.py --sdc constraints/mvp_shift.sdc --late $(FAST_HANDOFF_DIR)/clock_latency_slow.txt \
	    --early $(FAST_HANDOFF_DIR)/clock_latency_fast.txt --output $(FAST_HANDOFF_DIR)/mvp_top_shift.sdc
	{ echo "# scan_en = 1 shifts every chain, at 200 MHz at most. Every scan flop has only an inverted"; \
	  echo "# output, so a bit inverts at each stage of a chain."; \
	  grep '^chain' $(FAST_FLOW_DIR)/scan_chains.txt; } > $(FAST_HANDOFF_DIR)/mvp_top_scan_chains.txt
	@ls -l $(FAST_HANDOFF_DIR)

# make handoff builds the grade's views too.
handoff: fast-handoff
