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
include b0/b0.mk

# microcode image
ucode:
	tclsh ucode/mvpasm.tcl -o ucode/mvp_programs ucode/hevc.mvs ucode/avc_spatial.mvs ucode/avc_temporal.mvs ucode/av1.mvs

# Sign-off of revision B0, the 1 GHz grade and the low-power revision, each followed by the
# project's own checks on it. The frozen layout is built first, since each of them keeps its
# outline, ports and pins. SIGNOFF_ARGS passes options to the sign-off command (--record for a
# recorded run).
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
SIGNOFF_ORDER := mvp_b0:b0-checks mvp_fast:fast-checks mvp_lp:lp-checks
signoff: gds final-netlist b0 b0-netlist fast fast-netlist lp lp-netlist
	status=0; \
	for entry in $(SIGNOFF_ORDER); do \
	    $(SIGNOFF) run signoff/$${entry%%:*}.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) $${entry#*:} || status=1; \
	done; \
	exit $$status

# The releases before 1.4 signed off the frozen layout, the ECO, the spare base and the metal
# ECO as well; their rules stay (frozen-checks, eco-checks, spare-checks, metal-checks) and
# run at commit b15d652.
frozen-checks: gds final-netlist
	status=0; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x bench-4state SLVT_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) -k eco-margin worst-paths hold-cells || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	exit $$status

# function checks on revision B0's sources
bench: b0-src
	signoff run signoff/mvp_b0.toml --only lock,design,bench

ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/*
