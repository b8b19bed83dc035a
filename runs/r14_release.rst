r14: release 1.2, make signoff over five layouts from a clean checkout
=====================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran on a fresh clone of
commit d00540a with an empty build folder. It built the frozen layout to GDS, the
ECO, the spare base and the metal ECO as in r10, then the 1 GHz grade's patched
copy, its synthesis and its layout with the spare pool; it then ran, for each of
the five layouts in turn, the recorded sign-off run at 13 jobs and the project's
own checks on that layout. All five gave SIGNOFF PASS and every own check passed.
The whole run took 2 hours 38 minutes (exit status 0): about 14 minutes of
builds, then the sign-off runs one at a time (25, 28, 29, 29 and 25 minutes by
each run's own clock), each followed by its own checks. The recorded rows that the
five runs wrote to ``runs/signoff.csv`` are equal, figure for figure, to those
already committed from r10 and r13, so the file is unchanged.

Each layout came out identical to the one it had given before (final DEF md5; the
grade's signed-off DEF is ``build/fast/final/6_final.def``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF md5
     - Earlier builds that gave it
   * - frozen design
     - f1ad5561
     - r06, r08, r10
   * - ECO
     - 7393653b
     - r07, r08, r10
   * - spare base
     - 9b82cd3b
     - r09, r10
   * - metal ECO
     - e3b11912
     - r09, r10
   * - 1 GHz grade
     - 00d9c1c4
     - r13

Sign-off verdicts and figures
-----------------------------

.. code-block:: none

   SIGNOFF PASS mvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Cycles per PU
   * - ``mvp`` (850 MHz)
     - +28.5
     - +8.9
     - 88.68
     - 29.93
   * - ``mvp_eco``
     - +28.5
     - +8.9
     - 88.69
     - 29.93
   * - ``mvp_spare``
     - +28.5
     - +8.9
     - 88.69
     - 29.93
   * - ``mvp_metal``
     - +28.5
     - +8.9
     - 88.70
     - 29.93
   * - ``mvp_fast`` (1 GHz)
     - +44.1
     - +8.9
     - 104.34
     - 31.02 (mixed row 45.50)

The grade's sign-off table (the four others list the same checks, with ``frozen``
not applicable to ``mvp``):

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  bench        15 of 15 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  design       14 of 14 items passed, 272 s
   PASS  frozen       4 of 4 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 709 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  corners      11 of 11 items passed, 717 s
   PASS  slack        36 of 36 items passed, 717 s
   PASS  crossings    3 of 3 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 970 s
   PASS  macros       19 of 19 items passed, 1059 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  routing      6 of 6 items passed, 1217 s
   PASS  power        3 of 3 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1402 s
   PASS  exceptions   3 of 3 items passed, 1528 s
   PASS  clocks       13 of 13 items passed, 1528 s
   PASS  constrained  19 of 19 items passed, 1529 s
   PASS  sdc          20 of 20 items passed, 1529 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared

Own checks
----------

Frozen design, ECO, spare base and metal ECO: the lines of r10, figure for figure
(equivalence EQUIVALENT on each; scan flush 8 chains of 2,506 to 2,507; SLVT 8.6%,
8.9%, 9.2% and 9.2%; reset-x and the four-state bench 12 of 12 on the frozen
design, the ECO and the metal ECO; ECO margin 176.1 ps
and 19.4 ps; worst paths +17.5 ps SS, +9.2 ps FF; hold cells 2,171; clock checks
PASS at SS and FF). The expected failures of the new cases on the build before each
ECO are there too (``eco-bench-frozen``, ``metal-bench-eco``), as is the metal ECO's
changed-path timing (+36.2 ps setup at SS, worst slew 316.8 ps).

1 GHz grade (``make fast-checks``):

.. code-block:: none

   Verdict: EQUIVALENT (exit 0)         (final netlist against the grade's RTL)
   scan-flush PASS: 8 chains of 2510 to 2511 flops, each shows its pattern after exactly its length, 2611 shift cycles
   slvt PASS: SLVT share 8.9% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4), Lite handshake 0 to edge 26, 80 samples
   bench-4state PASS: 12 of 12 runs
   utilization PASS: 51.44% at floorplan against 52.00% (scan-inserted cells 14369.9 um2, macros 9690.9 um2, core 46770.7 um2)
   worst-paths: setup at SS in func mode, 10 endpoints, worst 32.4 ps
   worst-paths: hold at FF in func mode, 10 endpoints, worst 8.9 ps
   worst-paths: hold at FF in shift mode, 10 endpoints, worst 8.9 ps
   hold cells 2137, area 132.37 um2, power 783.53 uW (slow corner, default activity, extracted parasitics)
   clock-checks slow PASS: clk insertion 344.1 ps (at most 350), clk_lite insertion 315.7 ps (at most 420), clk skew 54.8 ps (at most 80), clk_lite skew 9.9 ps (at most 80), port registers within 11.6 ps (at most 50)
   clock-checks fast PASS: clk insertion 224.7 ps (at most 350), clk_lite insertion 211.9 ps (at most 420), clk skew 35.3 ps (at most 80), clk_lite skew 7.5 ps (at most 80), port registers within 9.2 ps (at most 50)

The layout is that of r13 (picture ``r13_fast_units.png``).

Hand-off views and CI
---------------------

``make handoff`` in the release run's checkout, after the run, wrote the metal ECO's
views into ``build/handoff`` and the grade's into ``build/handoff_fast`` in 59
seconds (GDS, netlist, LEF, Liberty and SPEF at SS and FF, each corner in a session
of its own, SDCs of both modes, clock latencies, pin order and scan chains). The
grade's SDCs assume mean clock arrivals of 314.8 ps on clk and 310.2 ps on clk_lite
at SS, 211.4 ps and 208.4 ps at FF. Its FF model's clock-to-output on ``mc_valid``
starts at 285.9 ps, against 475.0 ps in the SS model.

CI (``bash .ci/run``) on a clean clone of d00540a, run while this run's builds
shared the machine: 31 passed, 0 failed, in 8.8 minutes.

Not judged: antenna (the kit has no rules), rebuilt, levels and faults (nothing
listed); the frozen design's configuration freezes nothing. The SRAM figures rest on
typical-only views and are estimates.
