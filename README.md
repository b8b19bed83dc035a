# Eglantine-MVP

Eglantine-MVP is the microcoded motion vector predictor of one decode core of a
multi-format video decoder SoC. It takes per-PU syntax records from the entropy
decoder, runs a loaded microprogram (HEVC merge and AMVP, AVC median and
direct, the AV1 reference stack) that gathers, scales, prunes and selects
candidates, and sends the final motion vectors to motion compensation. It is
built flat in ASAP7 at 850 MHz with 16 SRAM macros.

![routed layout, cells coloured by unit](runs/r05_final_units.png)

**The frozen design is signed off.** The whole sign-off run of r05 (commit
18e394f, on the layout that `make gds` builds at that commit) gives SIGNOFF
PASS, and the project's own checks pass on the same layout. The range check
on collocated MVs, an ECO after sign-off, has not been made yet. Figures on the SRAMs
rest on their typical-only abstract models and are estimates.

## RTL freeze

The RTL is frozen at commit 8dbe52b (`rtl/`, unchanged since). The outline
follows from it: 52% starting utilization at 1.5:1 gives a core of 264.870 x
176.580 um and a die of 267.03 x 178.74 um (47,729 um2), fixed in
`flow/settings.tcl` from commit be25f40. Every later RTL change needs a reason
from a report, a review or a failing test. Microcode, bench and specification
changes since (commits d1549c2, 1f816f2) left the RTL alone.

## Targets and results

Figures name the run (records in `runs/`) and the commit they come from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 850 MHz, 1176 ps at SS, 0.63 V, 100 C, 5% OCV | setup +15.1 ps at SS, +278 ps at FF (functional mode, extracted, 5% OCV) | r05, 18e394f |
| Hold | at SS and FF, 8 ps uncertainty | +9.2 ps at FF, +26.2 ps at SS | r05, 18e394f |
| Size | about 50,000 cells (ceiling 100,000) | 84,524 after synthesis; 109,417 placed with scan, tree, repair and hold cells | r03, r05 |
| Macros | 16 SRAMs | 16 | r05 |
| Starting utilization | 52% | 51.93% (core 264.870 x 176.580 um); 56.5% after routing | r05, be25f40 |
| SLVT share | at most 35% of cells | 5.8% of the placed cells, 8.7% after routing (fillers left out) | r05 |
| Throughput | at most 40 cycles per PU at 8 lanes | 29.93 on a CTU row of 8x8 merge PUs (8-candidate lists); 41.58 with half AMVP PUs | r05, 18e394f |
| Insertion delay | 350 ps on clk, 420 ps on clk_lite | 296.2 ps on clk, 291.0 ps on clk_lite (SS, routed) | r05, 18e394f |
| Skew | 80 ps | 48.2 ps on clk, 23.1 ps on clk_lite (SS) | r05 |
| Port registers | within 50 ps of their mean | within 14.9 ps (SS) | r05 |
| Routing and DRC | no overflow, no DRC marker | 0 overflow, 0 router violations, routing 6 of 6, drc 3 of 3 | r05 |
| Static IR drop | 3% per rail | 1.78% on VDD, 1.69% on VSS (worst at the scratch register file) | r05 |
| Coverage | 90% of lines and branches | 99.94% of lines, 99.86% of branches | r05, 18e394f |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control | r05, 18e394f |
| Timing sign-off | setup, hold, slew, capacitance in both modes, every corner | pass (slack 36 of 36, electrical 13 of 13, clocks 13 of 13) | r05 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r05, 18e394f |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the simulation models of the macros and the clock-gate cell |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `ucode/` | microprograms, their assembler and the generated image |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages (OpenROAD Tcl) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits, the IR feed points and the open items |
| `doc/` | specification (`interface.rst`), implementation plan (`plan.rst`), design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools are those installed on the build machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off.

    make place          # synthesis, floorplan, scan, global placement
    make gds            # clock tree, routing, final layout and GDS
    make equivalence    # placed netlist against the RTL
    make handoff        # GDS, netlist, LEF, SPEF and Liberty at SS and FF, SDC by mode
    make signoff        # GDS, the project's own checks and the whole sign-off run
    make ci             # the CI checks

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench, coverage and mutants checks of `signoff`, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
check on the placed DEF, the floorplan and scan checks, and the project's own
checks (scan flush, SLVT share, four-state reset), each with a bad input that
it must fail on. `make signoff` rebuilds the layout to GDS and runs the
equivalence proof, the project's own checks (scan flush, SLVT share,
four-state reset, insertion delay, skew and port-register window on the routed
database) and the whole `signoff run signoff/mvp.toml`.
