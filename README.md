# Eglantine-MVP

Eglantine-MVP is the microcoded motion vector predictor of one decode core of a
multi-format video decoder SoC. It takes per-PU syntax records from the entropy
decoder, runs a loaded microprogram (HEVC merge and AMVP, AVC median and
direct, the AV1 reference stack) that gathers, scales, prunes and selects
candidates, and sends the final motion vectors to motion compensation. It is
built flat in ASAP7 at 850 MHz, with about 85,000 standard cells and 16 SRAM
macros, and went through one ECO after sign-off: a range check on collocated
MVs.

![ECO layout: cells coloured by unit, the range check's cells in white in the ECO area north of the collocated macros](runs/r07_eco_units.png)

**Release 1.0 is commit a181d93.** One `make signoff` from a clean checkout with
an empty build folder (run r08) rebuilt the frozen design and the ECO and gave
SIGNOFF PASS for both, `signoff/mvp.toml` and `signoff/mvp_eco.toml`, with the
project's own checks passing on each. Figures on the SRAMs rest on their
typical-only abstract models and are estimates.

## Targets and results

Figures name the run (records in `runs/`) that made them: run r06 is commit
e2a4854, runs r07 and r08 are commit a181d93. The frozen design is the RTL of
commit 8dbe52b on the flow of commit e2a4854; the ECO is that layout with the
patches of `eco/`.

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Clock, setup | 850 MHz, 1176 ps at SS, 0.63 V, 100 C, 5% OCV | +28.5 ps at SS (r06, e2a4854; the same in r08, a181d93) | +28.5 ps at SS, the changed paths more (+19.4 ps in the flow's own timing) (r08, a181d93) |
| Hold | at SS and FF, 8 ps uncertainty | +8.9 ps at FF, +25.3 ps at SS (r06) | +8.9 ps at FF, +26.0 ps at SS (r08) |
| Size | about 50,000 cells (ceiling 100,000) | 84,812 after synthesis, 103,777 placed with scan, tree, repair and hold cells (r06) | 84,184 after synthesis, 103,959 placed (182 added, r07) |
| Macros | 16 SRAMs | 16 | 16 |
| Outline | die at most 47,730 um2, about 1.5:1 | 267.03 x 178.74 um, 47,729 um2 (r06) | unchanged, pins and placement kept (frozen check, r08) |
| Starting utilization | 52% | 51.93%, 55.9% after routing (r06) | 56.0% after the ECO (r07) |
| SLVT share | at most 35% of cells | 8.6% routed (r06) | 8.9% (r07) |
| Throughput | at most 40 cycles per PU at 8 lanes | 29.93 on a CTU row of 8x8 merge PUs (r06) | 29.93, unchanged (r08) |
| Insertion delay | 350 ps on clk, 420 ps on clk_lite | 296.9 ps on clk, 274.5 ps on clk_lite, SS (r06) | 296.8 ps and 274.5 ps (r07) |
| Skew | 80 ps | 40.6 ps on clk, 11.1 ps on clk_lite, SS (r06) | 40.6 ps and 11.1 ps (r07) |
| Port registers | within 50 ps of their mean | 16.7 ps, SS (r06) | 16.7 ps (r07) |
| Static IR drop | 3% per rail | 1.77% VDD, 1.69% VSS (r06) | 1.77% VDD, 1.69% VSS (r08) |
| Routing and DRC | no overflow, no DRC marker | 0 overflow, 0 router violations (r06) | 0 markers after the ECO's incremental route (r07), routing and drc pass (r08) |
| ECO margin | 100 ps on the collocated read path, ECO area at most 60% | 176.1 ps, 6.0% (r06) | +19.4 ps left on the changed paths (r07) |
| Hold cells | none given | 2,171 (9,235 in r05) | 2,171 (r07) |
| Coverage | 90% of lines and branches | 99.94% and 99.86% (r06) | 99.94% and 99.86% (r08) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (r06) | 30 of 30, 19 of 20 (the survivor is equivalent under the AXI4-Lite rules, r08) |
| Equivalence | ECO netlist equal to the patched RTL | placed netlist equal to the RTL (r06) | EQUIVALENT (r07, r08) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r06, e2a4854; r08, a181d93) | SIGNOFF PASS (r08, a181d93) |

## Closed and open

Closed: the frozen design and the ECO are signed off in one release run, the
hand-off views are built by `make handoff` from the ECO layout, and
`signoff/pending` is empty.

CI on the release commit itself failed its floorplan check: the checker's
trace of the scan chains stopped at a clock-cell inverter that repair had put
on a chain link. Commit 5e7a31e fixes the checker and changes nothing that
`make signoff` builds or judges; CI passes from there on (run r08).

Open, and listed as weaknesses rather than misses:

- SRAM timing, power and IR figures rest on typical-only abstract views.
- The bench draws one random generator from several per-clock processes, so a
  seed gives slightly different traffic in the two simulators (cycles per PU
  differ by up to 1%).
- A `CTRL.run` = 1 write while the sequencer is still stopping starts nothing,
  although CTRL reads 1. The specification states this.
- The sign-off command adds `[power] macro_mw` on top of each macro's Liberty
  power, so IR drop is judged more pessimistically than the requirements
  state. It passes.
- Hold cells at functional D and SRAM pins rose after the scan re-stitch (r06);
  their cause was not analysed.
- The placement region that keeps the collocated registers in the ECO area
  keeps other cells out too (6% density there).
- The flow's own timing reports read a few ps more pessimistic than sign-off's
  own extraction.
- One control mutant of the ECO's sign-off run survives; it is equivalent
  under the AXI4-Lite rule that `WDATA` holds while `WVALID` is high and
  `WREADY` low (r08), so no test was added.
- Gate-level simulation runs only in the sign-off command's two-state
  simulator; the four-state simulator runs the bench on the RTL (in CI and in
  `make signoff`).

## RTL freeze and the ECO

The RTL is frozen at commit 8dbe52b (`rtl/`, unchanged since); the outline
follows from it and is fixed in `flow/settings.tcl`. The ECO leaves the frozen
RTL and scripts as they are, so that `make` rebuilds the frozen database: its
RTL, model and bench changes are patches in `eco/` that `make eco-src` applies
to a copy, and `make eco` synthesizes the copy and runs the ECO stage on the
frozen routed database. `signoff/mvp_eco.toml` includes the same locked
limits and adds a `[frozen]` table against the frozen layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the simulation models of the macros and the clock-gate cell |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `ucode/` | microprograms, their assembler and the generated image |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO and hand-off stages (OpenROAD Tcl) |
| `eco/` | the ECO's patches and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of the frozen design and the ECO, the locked limits, the IR feed points and the open items |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools are those installed on the build machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off.

    make gds            # synthesis to the frozen layout and its GDS
    make eco            # patched copy, its synthesis, the ECO stage and GDS
    make handoff        # hand-off views of the ECO layout
    make signoff        # both layouts, both sign-off runs and the project's own checks on each
    make ci             # the CI checks

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench, coverage and mutants checks of `signoff`, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
check on the placed DEF, the floorplan and scan checks, the four-state bench,
the ECO's bench on its patched copy (and its range cases failing on the frozen
RTL), and the project's own checks (scan flush, SLVT share, four-state reset),
each with a bad input that it must fail on. `make signoff` (with
`SIGNOFF_ARGS=--record` for a recorded run) rebuilds everything from a clean
checkout and runs, for the frozen design and then for the ECO, the whole
sign-off run and the project's own checks: equivalence, scan flush, SLVT share,
four-state reset and bench, the ECO margin and worst-path reports, the hold-cell
count, and insertion delay, skew and port-register window on the routed
database.
