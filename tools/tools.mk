# Tool commands of the flow. Every step's script is tool-neutral; only the files in
# tools/ name the tools.

THREADS ?= 4

# Synthesis: gatesyn with a Tcl script; arguments are the file list, the SDC and the output folder
SYNTHESIZE := gatesyn tools/synth.tcl

# Layout: laypnr runs OpenROAD scripts; the thread count is pinned so that runs repeat
LAYOUT := laypnr -threads $(THREADS) -no_init -no_splash -exit

# Sign-off
SIGNOFF := signoff

# Equivalence: gatesyn writes the reference and eqcheck proves the placed netlist
include tools/equivalence.mk
include tools/bench.mk
