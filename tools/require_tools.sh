#!/usr/bin/env bash
# The tools that the build and the checks call must be installed
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout tclsh python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing: $tool"
        missing=1
    fi
done
exit $missing
