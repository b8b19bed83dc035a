# Eglantine-MVP build
#
# Every result is rebuilt from committed files into build/. A stage is redone
# when the content of its inputs changes (stamp files hold input hashes).

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all ci test ucode bench lock signoff early checks clean

all: place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/reports.mk
include eco/eco.mk

# microcode image
ucode:
	tclsh ucode/mvpasm.tcl -o ucode/mvp_programs ucode/hevc.mvs ucode/avc_spatial.mvs ucode/avc_temporal.mvs ucode/av1.mvs

# whole sign-off of the routed layout, then the project's own checks on it
signoff: gds
	status=0; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) -k scan-flush slvt reset-x || status=1; \
	$(MAKE) clock-checks CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(SIGNOFF) run signoff/mvp.toml -j $(THREADS) || status=1; \
	exit $$status

# function checks on the RTL
bench:
	signoff run signoff/mvp.toml --only lock,design,bench

ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/*
