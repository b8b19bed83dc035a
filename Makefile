# Eglantine-MVP build
#
# Every result is rebuilt from committed files into build/. A stage is redone
# when the content of its inputs changes (stamp files hold input hashes).

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all ci test ucode bench lock signoff frozen-checks early checks clean

all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/reports.mk
include eco/eco.mk
include eco/metal/metal.mk
include fast/fast.mk
include lp/lp.mk

# microcode image
ucode:
	tclsh ucode/mvpasm.tcl -o ucode/mvp_programs ucode/hevc.mvs ucode/avc_spatial.mvs ucode/avc_temporal.mvs ucode/av1.mvs

# Sign-off of the low-power revision, then of the frozen layout, the ECO, the spare base, the
# metal ECO and the 1 GHz grade, each followed by the project's own checks on it; the newest
# layout goes first, so that a fault in it shows early. SIGNOFF_ARGS passes options to the
# sign-off command (--record for a recorded run).
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
SIGNOFF_ORDER := mvp_lp:lp-checks mvp:frozen-checks mvp_eco:eco-checks mvp_spare:spare-checks mvp_metal:metal-checks \
    mvp_fast:fast-checks
signoff: gds final-netlist eco eco-netlist spare spare-netlist metal metal-netlist fast fast-netlist lp lp-netlist
	status=0; \
	for entry in $(SIGNOFF_ORDER); do \
	    $(SIGNOFF) run signoff/$${entry%%:*}.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) $${entry#*:} || status=1; \
	done; \
	exit $$status

frozen-checks: gds final-netlist
	status=0; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state SLVT_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) -k eco-margin worst-paths hold-cells || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	exit $$status

# function checks on the RTL
bench:
	signoff run signoff/mvp.toml --only lock,design,bench

ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/*
