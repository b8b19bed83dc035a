r09: spare base and metal-only ECO of the partner rules
=======================================================

Release 1.1 adds two layouts on top of the range-check ECO of r07: the spare
base, which puts a pool of spare gates into the ECO's routed database, and the
metal ECO, which makes HEVC's same-CU partner rules (``doc/interface.rst``,
Same-CU partner rules) on those spares in metal only. The plan is in
``doc/plan.rst`` (Spare cells and the metal-only ECO). Figures are from the
layouts of commit a53ec5a (final DEF md5 9b82cd3b for the spare base and e3b11912
for the metal ECO); the ECO layout underneath is that of r07 (final DEF
md5 7393653b), rebuilt unchanged.

Before the pool
---------------

``make gather-slack`` on the ECO layout, in-session extraction:

.. code-block:: none

   stage-slack: SS func availability stage setup 92.6 ps, hold 105.8 ps
   stage-slack: SS func issue capture setup 301.5 ps, hold 112.2 ps
   stage-slack: SS func record fields setup 296.8 ps, hold 130.3 ps
   stage-slack: FF func availability stage setup 595.0 ps, hold 41.8 ps
   stage-slack: FF func issue capture setup 711.2 ps, hold 48.9 ps

With the sign-off SPEF of r08 the same script reads 103.9 ps for the
availability stage and 318.5 ps for the issue capture at SS. The availability
stage has room for one spare level, the issue registers' inputs for three, so
the codes are resolved there and the pool gets half pitch over control logic.

Bench cases
-----------

The model and bench patch (``eco/metal/30_bench.patch``) adds 52 partner cases
to the neighbour run. On the range check's build with only that patch (``make
metal-bench-eco``) 21 of them fail, each for the expected reason, and 31 pass:

.. list-table::
   :header-rows: 1

   * - Cases
     - On the range-check build
   * - AMVP of the second PU of Nx2N, nLx2N, nRx2N, CU 16 and 32 (6)
     - fail: candidate 0 is B1 (1103 or 1107) instead of the first PU's 1400
   * - merge of the second PU of 2NxN, CU 16 and 32 (2)
     - fail: index 1 is the first PU (B1 kept) instead of B2
   * - AMVP of the second PU of 2NxnU and 2NxnD, CU 16 and 32 (4)
     - fail: B falls to B2 (1200, 1202, 1201, 1205) instead of 1400
   * - AV1 PARTITION_VERT right half (three sizes), VERT_4, VERT_A index 0 (5)
     - fail: NEARESTMV is B instead of the left block
   * - lane probes of codes 28 to 30 (4)
     - fail: the codes read as reserved
   * - merge A1 dropped, AMVP B1 of 2NxN, NxN, intra first PU, AV1 HORZ_A and
       HORZ_4, partition traffic (31)
     - pass, as they must

.. code-block:: none

   bench-4state: +test=neighbours +seed=5: BENCH FAIL, simulator exit 0: ERROR [cycle 88484]
     AMVP candidate 0 is A1, the first PU: result 1982 list 0 is (1103, 1), expected (1400, 1)

With all five patches every run passes in the four-state simulator and in the
sign-off bench. The workload's cycles per PU are those of release 1.0 for every
program (merge 28.59, AMVP 54.48, AVC spatial 56.82, AVC temporal 59.11, AV1
63.73, workload 29.93), since the new codes only replace codes in existing
``GATHER`` words. A scratch mutant that always resolved ``B1P`` to ``B1`` failed
nine cases.

Spare base
----------

``flow/spare.tcl`` on the ECO's routed database:

.. code-block:: none

   spare: 62 clusters (43 on the grid, 18 over control logic, 1 in the ECO area)
   spare: 1386 spare cells and 315 ties placed, 5819 fillers removed
   spare: DRC markers 0, 62 clusters, 1386 spare gates, 315 ties, farthest cell 21.9 um

The spare gates are 1.33% of the 105,660 placed cells and take 155.2 um2
(ties included). Each cluster holds 22 gates (the ECO area's 44), and
``build/spare/flow/reports/spare_pool.txt`` lists them by type and threshold
and the clusters by place. No cell moved, none was removed or resized, and
only the fillers under spares went.

.. image:: r09_spare_units.png

Spare gates in white over the cells coloured by unit.

Metal ECO
---------

The pool was corrected twice before the fix closed in metal. Each attempt ran
the metal stage on the spare base of its pool:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pool
     - Codes
     - Spares used
     - Setup at SS before routing
     - Cause, fix
   * - 1
     - 16 gates a cluster, no AO22
     - 28, 29
     - 61 in 12 clusters
     - -90.5 ps
     - five x1 levels spread up to 35 um apart; AO22 added as the bit
       multiplexer, a second INVx1 and NOR2x1
   * - 2
     - 20 gates, AO22
     - 28, 29
     - 62 in 13 clusters
     - +16.1 ps (+47.0 ps routed)
     - met once the mapping was anchored at the multiplexers and code bit 10's
       output got its own copy beside the sequencer
   * - 3
     - 22 gates, second AO22 (RVT), OR2 (SLVT)
     - 28 to 30
     - 77 in 15 clusters
     - -1.6 ps (+37.8 ps routed)
     - ``B1P`` needed more multiplexers and OR2 near the gather than the
       clusters there held; the pool gained them
   * - 4
     - as 3
     - 28 to 30
     - 79 in 15 clusters
     - -1.6 ps (+36.2 ps routed)
     - sign-off of attempt 3 failed ``electrical``: 12 pins over 320 ps of
       slew at SS (472.7 ps worst) on two nets driven by x1 cells; each got a
       spare BUFx2

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 2246 s
           fail slew/func/SS: 12 pins over; worst spare_33_INVx1_R_2/A 0.4727 ns (at most 0.32),
             spare_47_AO21x1_SL_1/A2 0.4589 ns (at most 0.32)

Buffering every net that placement estimates put over 280 ps (four nets, two of
them code bits) cost 51 ps of setup and left -14.9 ps routed, so only nets over
380 ps on the estimates get a buffer (the estimates read 10% above the
extraction). The stage's own slew check fails on the layout of attempt 3
(509.4 ps on the flow's extraction) and passes on that of attempt 4.

The fourth attempt is the layout. ``flow/metal.tcl`` and
``flow/metal_timing.tcl``:

.. code-block:: none

   metal: 77 spare gates used, 77 nets added, 161 nets changed
   metal: partner_horizontal buffered by spare_05_BUFx2_R_1 for 5 loads
   metal: u_mem\/u_gather\/_0904_ buffered by spare_47_BUFx2_R_1 for 5 loads
   metal: changed paths before routing, setup -1.6 ps (slow), hold 111.3 ps (fast), 255.9 ps (slow)
   metal: DRC markers 0, 79 spare gates used in 15 clusters, 164 nets changed
   metal timing: func setup slow: 36.2 ps; func hold fast: 110.5 ps; func hold slow: 254.9 ps;
     shift setup slow: 3860.2 ps; shift hold fast: 110.5 ps; shift hold slow: 254.9 ps;
     slew at SS: worst 316.8 ps at spare_30_AO21x1_SL_1/A1

In shift mode the changed paths end on D pins, which ``scan_en`` = 1 takes out
of the capture path, so the shift figures are those of the hold checks through
the same cells. The spares by cluster and every gate's place are in
``build/metal/flow/reports/metal_changes.txt``; clusters spare_05 (18),
spare_11 (14) and spare_30 (12) beside the gather give most of them, and
spare_46 and spare_47 beside the sequencer hold bit 10's copy.

.. image:: r09_metal_units.png

Spares used by the fix in green, the rest of the pool in white.

After the change, ``make gather-slack`` on the metal layout reads the issue
capture at +36.2 ps setup (SS) and +55.3 ps hold (FF), against 301.5 ps and
48.9 ps before; the availability stage, which the fix does not touch, reads
+91.8 ps setup and +42.1 ps hold, against 92.6 ps and 41.8 ps.

Own checks
----------

.. code-block:: none

   Verdict: EQUIVALENT (exit 0)         (spare base against the range check's RTL)
   Verdict: EQUIVALENT (exit 0)         (metal ECO against the RTL with the partner rules)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 9.2% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4)
   bench-4state PASS: 12 of 12 runs
   metal-bench-eco: the partner cases fail on the ECO's RTL and programs, as expected
   worst-paths: setup at SS in func mode, 10 endpoints, worst 17.5 ps
   worst-paths: hold at FF in func mode, 10 endpoints, worst 9.2 ps
   hold cells 2171, area 141.79 um2, power 779.71 uW
   clock-checks slow PASS: clk insertion 297.1 ps, clk_lite insertion 274.7 ps, clk skew 40.6 ps,
     port registers within 16.6 ps

Sign-off
--------

``signoff run signoff/mvp_spare.toml --record`` (78 minutes at 12 jobs, with
CI sharing the machine):

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 153 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  structure    7 of 7 items passed, 224 s
   PASS  design       14 of 14 items passed, 296 s
   PASS  bench        15 of 15 items passed, 372 s
   PASS  grid         7 of 7 items passed, 475 s
   PASS  crossings    3 of 3 items passed, 504 s
   PASS  coverage     3 of 3 items passed, 523 s
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  frozen       6 of 6 items passed, 935 s
   PASS  lvs          7 of 7 items passed, 1304 s
   PASS  rtl          7 of 7 items passed, 2224 s
   PASS  macros       19 of 19 items passed, 2234 s
   PASS  electrical   13 of 13 items passed, 2333 s
   PASS  parasitics   3 of 3 items passed, 2343 s
   PASS  slack        36 of 36 items passed, 2351 s
   PASS  corners      11 of 11 items passed, 2353 s
   PASS  gatesim      24 of 24 items passed, 2528 s
   PASS  routing      6 of 6 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 2880 s
   PASS  power        3 of 3 items passed, 3188 s
   PASS  ir           2 of 2 items passed, 3494 s
   PASS  exceptions   3 of 3 items passed, 4675 s
   PASS  constrained  19 of 19 items passed, 4676 s
   PASS  clocks       13 of 13 items passed, 4676 s
   PASS  sdc          20 of 20 items passed, 4676 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare base keeps every figure of the ECO: setup +28.5 ps at SS, hold
+8.9 ps at FF and +26.0 ps at SS, IR drop 1.77% on VDD and 1.69% on VSS,
88.7 mW, coverage 99.94% and 99.86%, mutants 30 of 30 and 19 of 20 (the
survivor of r08). The frozen check counts 1,701 cells added (spares and ties),
none moved, removed or resized, and 422 nets rerouted (the tie nets and the
neighbours that the router touched).

The metal ECO's recorded sign-off run (``signoff run signoff/mvp_metal.toml
-j 13 --record``) did not end: the build machine stopped 37 minutes in, while
several checks (routing, power, ir, exceptions and the SDC checks among them)
were still running. Every check that had ended by then had passed, electrical
among them (13 of 13, with the slew fix of a53ec5a). The run left no record rows and no verdict; the metal ECO's
sign-off is part of the release run, r10.

CI and what was not run
-----------------------

CI (``bash .ci/run``) on a clean clone of commit d46583e, which holds the
layout scripts of a53ec5a: 22 passed, 0 failed, in 19.5 minutes while the spare
base's sign-off shared the machine.

The release run (``make signoff`` from a clean checkout over all four layouts)
is r10. The spare base of this run was signed off from the same build folder
as its layout.
