r04: first full pass to GDS and the whole sign-off run
======================================================

The RTL of commit 8dbe52b (unchanged since, up to f0929f8) went through the
whole flow: synthesis, floorplan, scan, placement, clock tree, routing, fill and
a GDS merged with KLayout, with the stage scripts of commit 8ca048f. Then
``signoff run signoff/mvp.toml -j 4`` judged the routed layout in both modes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - clk insertion, skew (ps)
     - Overflow, DRC
     - Cells, utilization
   * - clock tree, before repair
     - -39.2
     - -39.9
     - 385, 36
     - 
     - 101,214, 55.4%
   * - clock tree, repaired
     - +40.0
     - -7.8
     - 389, 41
     - 
     - 106,614, 56.2%
   * - global route
     - -20.1
     - -8.8
     - 409, 46
     - 0 overflow
     - 106,614, 56.2%
   * - detailed route and final
     - +34.3
     - +8.7
     - 375, 40
     - 0 markers
     - 112,113, 57.0%

The tree is LVT with M5's wire RC. 18,500 of the 20,050 flops sit behind
ICGx1 gates, each worth about 54 ps at SS, and the trunk from the south-west pin
to the gate level takes about 205 ps, so insertion lands at 375 ps against the
350 ps target (366 ps on ``clk_lite`` against 420). Skew is 40 ps and the 481
port registers lie within 18.5 ps of their mean. The flow times with
``scan_en`` free so that shift paths get hold repair, which costs 11,468 hold
cells, most of them at scan-in pins. Signals route on M2 to M7 (M1 only for pin
access), because one M1 spacing marker beside a crowded row end never cleared;
the two scratch register files are nudged by a few nanometres so that their pins
sit on M5 tracks.

.. image:: r04_final_layout.png

Sign-off
--------

.. code-block:: none

   PASS  size, design, placement, grid, equiv, lvs, drc, electrical,
         parasitics, slack (36 of 36), corners, power, rtl, macros,
         exceptions, constrained, clocks (13 of 13), sdc, routing (6 of 6)
   FAIL  structure    88 constant outputs, 36 unread inputs not listed
   FAIL  crossings    other/rst_n: matches no crossing
   FAIL  ir           drop/VDD 4.6847 %, drop/VSS 5.4119 % (at most 3),
                      at u_mem/u_scratch/u_lo/u_macro (147.962, 18.048)
   FAIL  bench        run/test=axi_drain: BENCH FAIL
   FAIL  gatesim      every run: ERROR [cycle 0] AWVALID before any CTRL.run write
   ERROR coverage     run test=axi_drain does not pass
   ERROR mutants      with no mutant on, run test=axi_drain does not pass
   ERROR record       runs/signoff.csv has no row for mvp
   figures: synth_cells=84812 die_area_um2=47729 core_area_um2=46771
            cell_area_um2=16827 power_mw=88.701 setup_slack_ns=0.045686
            hold_slack_ns=0.008574

Setup and hold pass at every corner in both modes, with extracted parasitics
and 5% OCV. The causes of the misses:

* structure: the AXI4 attributes, the low address bits and the top 32 bits of
  each data beat are constant by design, and the top bits of read data and the
  low bits of the AXI4-Lite addresses are unread. They are now listed with their
  reason in ``signoff/mvp.toml``.
* crossings: the shift-mode entry for the resets matched nothing, because the
  check does not search shift mode. It is removed.

  With both changes ``--only structure,crossings`` on the same layout passes
  (7 of 7, 3 of 3).
* bench, coverage, mutants: the run built the bench while its cases for the
  mutant survivors were being written, and that intermediate copy failed one
  case of ``axi_drain``. The committed bench passes all twelve runs, and the
  mutants check (30 of 30, 19 of 20), in CI on a clean checkout of f0929f8.
  Coverage has therefore not been measured yet.
* gatesim: the netlists start from random states, and the bench's AXI4
  subordinate judged the channels from cycle 0, before the power-on reset had
  reached the registers. It now waits for the reset as the port checks do
  (commit a868abc); gatesim has not been rerun.
* ir: the worst point is the scratch register file at the south edge. The IR
  sources then left the bottom 32 um without a VSS bump, because the bump
  lattice was cut at the die edge. The SoC's bump array runs on past the block,
  so ``scripts/bumps.py`` now takes every bump whose pad reaches the die. An
  IR-only re-run on the same layout with those sources
  (``--only power,ir``) gave:

  .. code-block:: none

     fail drop/VDD: 4.6849 % (at most 3), 32.8 mV at u_mem/u_scratch/u_lo/u_macro (147.962, 18.048)
     pass drop/VSS: 2.6604 % (at most 3), 18.6 mV at u_mem/u_scratch/u_hi/u_macro (166.354, 17.664)

  The VDD drop, 12 um from a VDD pad, points at the vertical path from M9 to
  the macro's M4 pins, which the next grid must reinforce.
* record: no recorded run exists yet; a whole run with ``--record`` follows
  the next full pass.

Not judged: antenna (the kit has no rules), faults (none listed). The goal on
cycles per PU stood open at 41.85 in this run, which measured the mixed row;
the bench now measures merge PUs (29.99, commit 06c6341).
