# Eglantine-MVP

Eglantine-MVP is the microcoded motion vector predictor of one decode core of a
multi-format video decoder SoC. It takes per-PU syntax records from the entropy
decoder, runs a loaded microprogram (HEVC merge and AMVP, AVC median and
direct, the AV1 reference stack) that gathers, scales, prunes and selects
candidates, and sends the final motion vectors to motion compensation. It is
built flat in ASAP7 at 850 MHz with 16 SRAM macros.

![routed layout, cells coloured by unit](runs/r04_final_units.png)

**The design is not signed off.** The first full pass has reached a routed,
DRC-clean GDS and a whole sign-off run; its misses are listed in
`signoff/pending` and in the table below. The RTL is not frozen yet.

## Targets and results

Figures name the run (records in `runs/`) and the commit they come from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 850 MHz, 1176 ps at SS, 0.63 V, 100 C, 5% OCV | setup +34.3 ps at SS after routing | r04, 8ca048f |
| Hold | at SS and FF, 8 ps uncertainty | +8.7 ps at FF, +24.2 ps at SS | r04, 8ca048f |
| Size | about 50,000 cells (ceiling 100,000) | 84,524 after synthesis; 112,113 placed with scan, tree, repair and hold cells | r03, r04 |
| Macros | 16 SRAMs | 16 | r04 |
| Starting utilization | 52% | 51.92% (core 264.9 x 176.6 um); 57.0% after routing | r03, r04 |
| SLVT share | at most 35% of cells | 5.8% of the placed cells | r03 |
| Throughput | at most 40 cycles per PU at 8 lanes | 29.99 on a CTU row of 8x8 merge PUs (8-candidate lists); 42.11 with half AMVP PUs | bench, 06c6341 |
| Insertion delay | 350 ps on clk, 420 ps on clk_lite | **375 ps** on clk, 366 ps on clk_lite (SS) | r04, 8ca048f |
| Skew | 80 ps | 40 ps on clk, 20 ps on clk_lite | r04 |
| Port registers | within 50 ps of their mean | within 18.5 ps (SS) | r04 |
| Routing and DRC | no overflow, no DRC marker | 0 overflow, routing 6 of 6, drc pass | r04 |
| Static IR drop | 3% per rail | **4.68% on VDD**, 2.66% on VSS (first run: 5.41% on VSS, before the bump model reached the die edges) | r04 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 06c6341 |
| Timing sign-off | setup, hold, slew, capacitance in both modes, every corner | pass (slack 36 of 36, electrical 13 of 13) | r04 |
| Sign-off | SIGNOFF PASS | not passed: VDD IR drop, clock insertion, coverage, gate-level simulation and the run record are open (`signoff/pending`) | r04 |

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
    make ci             # the CI checks

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench and mutants checks of `signoff`, the flow through global placement, the
equivalence proof of the placed netlist, the early sign-off check on the placed
DEF, the floorplan and scan checks, and the project's own checks (scan flush,
SLVT share, four-state reset), each with a bad input that it must fail on.
The whole sign-off is `signoff run signoff/mvp.toml` on the GDS of `make gds`.
