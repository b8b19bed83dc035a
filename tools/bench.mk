# Testbench runs of a design file in poppy, four-state, beside the two-state sign-off bench

CHECKS_DIR ?= build/checks
DESIGN ?= design.json
BENCH_JOBS ?= 4
BENCH_RUNS ?=
BENCH_BAD_RUNS ?= workload neighbours
export BENCH_RUNS

.PHONY: bench-4state bench-4state-bad

bench-4state:
	@bash tools/bench_four_state.sh $(DESIGN) $(CHECKS_DIR)/bench_4state $(BENCH_JOBS)

# The gather crossbar takes a lane's intra flag from the LT1 bit, so the candidate
# lists differ from the model's.
bench-4state-bad:
	@rm -rf $(CHECKS_DIR)/bench_4state_bad
	@mkdir -p $(CHECKS_DIR)/bench_4state_bad
	@cp -r rtl $(CHECKS_DIR)/bench_4state_bad/rtl
	@patch -s -p0 -d $(CHECKS_DIR)/bench_4state_bad < tests/cases/bench_gather_wrong_bit.patch || \
	    { echo "bench-4state-bad: the patch no longer applies to rtl/"; exit 1; }
	@python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	    move = lambda path: folder + path[3:] if path.startswith("rtl/") else path; \
	    design["files"] = [move(path) for path in design["files"]]; \
	    design["inc"] = [folder if path == "rtl" else path for path in design["inc"]]; \
	    design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(DESIGN) $(CHECKS_DIR)/bench_4state_bad/rtl $(CHECKS_DIR)/bench_4state_bad/design.json
	@if BENCH_RUNS="$(BENCH_BAD_RUNS)" bash tools/bench_four_state.sh $(CHECKS_DIR)/bench_4state_bad/design.json \
	        $(CHECKS_DIR)/bench_4state_bad/work $(BENCH_JOBS) > $(CHECKS_DIR)/bench_4state_bad/result.txt 2>&1; then \
	    cat $(CHECKS_DIR)/bench_4state_bad/result.txt; \
	    echo "bench-4state-bad: the check passed RTL whose gather crossbar reads the wrong intra bit"; exit 1; \
	fi
	@grep -E '^bench-4state' $(CHECKS_DIR)/bench_4state_bad/result.txt
	@grep -q '^bench-4state: +test=workload: BENCH FAIL, .*result [0-9]*: expected [0-9a-f]*, seen' \
	        $(CHECKS_DIR)/bench_4state_bad/result.txt && \
	    grep -q '^bench-4state FAIL: [0-9]* of [0-9]* runs failed' $(CHECKS_DIR)/bench_4state_bad/result.txt && \
	    echo "bench-4state-bad: failed as expected"
