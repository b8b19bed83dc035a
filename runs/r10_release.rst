r10: release 1.1, make signoff over four layouts from a clean checkout
=====================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran on a fresh clone of
commit dc2e26e with an empty build folder. It synthesized the RTL and built the
frozen layout to GDS, made the range check's patched copy and ran the ECO stage,
added the spare pool to the ECO layout, made the partner rules' patched copy,
synthesized it and ran the metal ECO stage on the spare base; it then ran, for
each of the four layouts in turn, the recorded sign-off run and the project's
own checks on that layout. All four gave SIGNOFF PASS and every own check
passed. The whole run took 3 hours 28 minutes: 10 minutes for the four
layouts, then the sign-off runs at 13 jobs, one at a time (41, 46, 48 and 50
minutes), each followed by its own checks. The record rows of all four configurations are in ``runs/signoff.csv``
(those of ``mvp_metal`` for the first time).

Each layout came out identical to the one it had given before (final DEF md5):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF md5
     - Earlier builds that gave it
   * - frozen design
     - f1ad5561
     - r06, r08
   * - ECO
     - 7393653b
     - r07, r08
   * - spare base
     - 9b82cd3b
     - r09
   * - metal ECO
     - e3b11912
     - r09

Frozen design
-------------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 80 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  bench        15 of 15 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  crossings    3 of 3 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  grid         7 of 7 items passed, 662 s
   PASS  lvs          7 of 7 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  macros       19 of 19 items passed, 1334 s
   PASS  electrical   13 of 13 items passed, 1345 s
   PASS  parasitics   3 of 3 items passed, 1348 s
   PASS  slack        36 of 36 items passed, 1352 s
   PASS  corners      11 of 11 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  routing      6 of 6 items passed, 1549 s
   PASS  power        3 of 3 items passed, 1758 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  exceptions   3 of 3 items passed, 2449 s
   PASS  clocks       13 of 13 items passed, 2450 s
   PASS  constrained  19 of 19 items passed, 2450 s
   PASS  sdc          20 of 20 items passed, 2451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.5 ps at SS, hold +8.9 ps at FF and +25.3 ps at SS, IR drop 1.77% on
VDD and 1.69% on VSS, 88.7 mW on the workload, coverage 99.94% of lines and
99.86% of branches, mutants 30 of 30 and 20 of 20: the figures of r06 and r08.
Own checks (``make frozen-checks``):

.. code-block:: none

   Verdict: EQUIVALENT (exit 0)         (placed netlist against the RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.6% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4)
   bench-4state PASS: 12 of 12 runs
   eco-margin PASS: worst slack 176.1 ps, margin 100 ps; ECO area density 6.0%, limit 60%
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2, power 779.80 uW
   clock-checks PASS: slow PASS fast PASS (clk 296.9 ps, clk_lite 274.5 ps, skew 40.6 ps, ports 16.7 ps at SS)

ECO
---

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 109 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  design       14 of 14 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  frozen       6 of 6 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  crossings    3 of 3 items passed, 728 s
   PASS  lvs          7 of 7 items passed, 829 s
   PASS  rtl          7 of 7 items passed, 1284 s
   PASS  electrical   13 of 13 items passed, 1314 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   PASS  slack        36 of 36 items passed, 1329 s
   PASS  corners      11 of 11 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  routing      6 of 6 items passed, 1806 s
   PASS  macros       19 of 19 items passed, 1810 s
   PASS  power        3 of 3 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 2392 s
   PASS  exceptions   3 of 3 items passed, 2783 s
   PASS  clocks       13 of 13 items passed, 2784 s
   PASS  constrained  19 of 19 items passed, 2784 s
   PASS  sdc          20 of 20 items passed, 2785 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 182 cells added, 107 resized, none moved or removed,
319 nets rerouted; setup +28.5 ps at SS, hold +8.9 ps at FF and +26.0 ps at
SS, IR drop 1.77% and 1.69%, 88.7 mW, coverage 99.94% and 99.86%, mutants 30
of 30 and 19 of 20 (the survivor of r08, equivalent under the AXI4-Lite rules).
Own checks (``make eco-checks``):

.. code-block:: none

   Verdict: EQUIVALENT (exit 0)         (ECO layout against the range check's RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.9% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4)
   bench-4state PASS: 12 of 12 runs
   eco-bench-frozen: the range cases fail on the frozen RTL, as expected
   eco-margin PASS: worst slack 19.4 ps, margin 0 ps; ECO area density 7.2%, limit 60%
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2, power 779.76 uW
   clock-checks PASS: slow PASS fast PASS (clk 296.8 ps, clk_lite 274.5 ps, skew 40.6 ps, ports 16.7 ps at SS)

Spare base
----------

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  bench        15 of 15 items passed, 244 s
   PASS  design       14 of 14 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  frozen       6 of 6 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  lvs          7 of 7 items passed, 968 s
   PASS  crossings    3 of 3 items passed, 1085 s
   PASS  electrical   13 of 13 items passed, 1303 s
   PASS  parasitics   3 of 3 items passed, 1312 s
   PASS  slack        36 of 36 items passed, 1321 s
   PASS  corners      11 of 11 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1383 s
   PASS  gatesim      24 of 24 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 1804 s
   PASS  macros       19 of 19 items passed, 1845 s
   PASS  routing      6 of 6 items passed, 1994 s
   PASS  power        3 of 3 items passed, 2267 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  exceptions   3 of 3 items passed, 2906 s
   PASS  constrained  19 of 19 items passed, 2907 s
   PASS  clocks       13 of 13 items passed, 2907 s
   PASS  sdc          20 of 20 items passed, 2908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 1,701 cells added (1,386 spare gates and 315 ties),
none moved, removed or resized, and 422 nets rerouted; every other figure is
the ECO's. ``equiv`` proves all 20,050 registers' next states equal to the
range check's synthesized netlist, and ``rtl`` proves 19,928 against its RTL
and leaves 122 (the scaling unit's product bits) to 64 random runs of 20,000
cycles, with no difference. Own checks (``make spare-checks``):

.. code-block:: none

   Verdict: EQUIVALENT (exit 0)         (spare base against the range check's RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 9.2% (at most 35%) of the cells in 6_final.v
   stage-slack: SS func availability stage setup 92.6 ps, hold 105.8 ps
   stage-slack: FF func availability stage setup 595.0 ps, hold 41.8 ps
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2, power 779.86 uW
   clock-checks PASS: slow PASS fast PASS (clk 296.8 ps, clk_lite 274.5 ps, skew 40.6 ps, ports 16.7 ps at SS)

Metal ECO
---------

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  crossings    3 of 3 items passed, 288 s
   PASS  design       14 of 14 items passed, 333 s
   PASS  bench        15 of 15 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 438 s
   PASS  frozen       10 of 10 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 808 s
   PASS  electrical   13 of 13 items passed, 1440 s
   PASS  parasitics   3 of 3 items passed, 1449 s
   PASS  slack        36 of 36 items passed, 1456 s
   PASS  corners      11 of 11 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  macros       19 of 19 items passed, 1651 s
   PASS  gatesim      24 of 24 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 1876 s
   PASS  mutants      2 of 2 items passed, 1936 s
   PASS  power        3 of 3 items passed, 2272 s
   PASS  ir           2 of 2 items passed, 2487 s
   PASS  exceptions   3 of 3 items passed, 2983 s
   PASS  clocks       13 of 13 items passed, 2984 s
   PASS  constrained  19 of 19 items passed, 2984 s
   PASS  sdc          20 of 20 items passed, 2985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check finds no change of ports, pins, pin order, outline, clock
tree, base layers or the V7 to M9 layers (the M8 and M9 power grid) against
the spare base: no cell added, moved, removed or resized, 173 nets rerouted
(the 164 that the stage changed and neighbours that the router touched).
``equiv`` proves all 20,050 registers' next states equal to the partner rules'
synthesized netlist (84,069 cells by sign-off's count, 84,085 by the
synthesis report), and ``rtl`` proves 19,928 against the patched RTL and
leaves the 122 product bits of the scaling unit to 64 random runs of 20,000
cycles, with no difference. Setup is +28.5 ps at SS and hold +8.9 ps at FF and
+26.0 ps at SS, on the paths of the frozen design; the changed paths have
+36.2 ps at SS in the flow's timing. The slew limit is met by 1.7 ps: the worst
pin is the fix's own AO21 input (``spare_30_AO21x1_SL_1/A1``, 318.3 ps at SS
against 320; 316.8 ps in the flow's extraction). IR drop is 1.77% on VDD and
1.69% on VSS, power 88.7 mW on the workload, coverage 99.94% of lines (1,640 of
1,641) and 99.86% of branches (706 of 707), mutants 30 of 30 and 19 of 20 (the
survivor of r08). Cycles per PU are those of the earlier layouts for every
program (29.93 on the workload).

Own checks (``make metal-checks``):

.. code-block:: none

   metal: DRC markers 0, 79 spare gates used in 15 clusters, 164 nets changed
   metal timing: func setup slow: 36.2 ps; func hold fast: 110.5 ps; func hold slow: 254.9 ps;
     shift setup slow: 3860.2 ps; shift hold fast: 110.5 ps; shift hold slow: 254.9 ps;
     slew at SS: worst 316.8 ps at spare_30_AO21x1_SL_1/A1
   Verdict: EQUIVALENT (exit 0)         (metal ECO against the RTL with the partner rules)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 9.2% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4)
   bench-4state PASS: 12 of 12 runs
   bench-4state FAIL +test=neighbours +seed=5   (the partner cases on the range check's RTL and programs)
   metal-bench-eco: the partner cases fail on the ECO's RTL and programs, as expected
   stage-slack: SS func availability stage setup 91.8 ps, hold 104.3 ps
   stage-slack: SS func issue capture setup 36.2 ps, hold 112.2 ps
   stage-slack: FF func availability stage setup 591.5 ps, hold 42.1 ps
   stage-slack: FF func issue capture setup 590.6 ps, hold 55.3 ps
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2, power 779.71 uW
   clock-checks PASS: slow PASS fast PASS (clk 297.1 ps, clk_lite 274.7 ps, skew 40.6 ps, ports 16.6 ps at SS)

The issue registers' capture is the stage that the fix lengthens: +301.5 ps on
the spare base, +36.2 ps on the metal ECO.

Not judged: antenna (the kit has no rules), rebuilt, levels and faults
(nothing listed); the frozen design's configuration freezes nothing. The SRAM
figures rest on typical-only views and are estimates.

CI
--

CI (``bash .ci/run``) on a clean clone of dc2e26e, run while the build of
this run shared the machine: 22 passed, 0 failed, in 9.6 minutes.
``make handoff`` in the release run's checkout, after the run, wrote the
hand-off views from the metal ECO layout in 46 seconds (GDS, netlist, LEF,
Liberty and SPEF at SS and FF, SDCs of both modes, clock latencies, pin order
and scan chains). The SDCs assume the mean clock arrivals of r09: 274.7 ps on
clk and 269.9 ps on clk_lite at SS, 189.3 ps and 188.6 ps at FF.
