r19: release 1.4, revision B0 and the three delivered layouts
=============================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran on a fresh clone of
commit c0c3005 with an empty build folder. It built the frozen layout (whose
outline, ports and pins the others keep), revision B0, the 1 GHz grade and the
low-power revision, each with its spare pool, then ran for each of the three in
turn the recorded sign-off run and the project's own checks, B0 first. All
three gave SIGNOFF PASS and every own check passed. The whole run took
2 hours 1 minute (exit status 0): about 20 minutes of builds, then the sign-off runs
(33, 32 and 29 minutes by each run's own clock), each followed by its checks.

What changed and why
--------------------

Two results of the AVC programs were wrong against H.264. ``MEDIAN`` zeroed a
neighbour's MV only when the neighbour was unavailable, so a neighbour that used
only the other list gave the MV left in its stored unit's unused field
(8.4.1.3.2 gives it mvLXN = 0). The median unit now zeroes every neighbour that
does not use the list. Spatial direct of a direct 8x8 block gathered the
block's own neighbours, which the macroblock's earlier sub-macroblocks had
already overwritten in the left-column and above-row stores (8.4.1.2.2 derives
it once per macroblock). The spatial program now gathers the macroblock's A, B,
C (``ABOVE_2``) and D into V3 at its first PU and takes every direct PU's
``MEDIAN`` from there. The first mend is in the RTL and changes every delivered
layout, so the 850 MHz block was laid out anew as revision B0 from the frozen
RTL with the patches of ``eco/``, ``eco/metal/`` and ``b0/``, and the grade and
the low-power revision were laid out again on the same patches.

The throughput target had been counted on a row of merge PUs alone. The
workload now counts the row with half of its PUs AMVP, which took 41.58 cycles
per PU with the release 1.1 program (45.50 on the grade). The HEVC program now
gathers the collocated pair in the word that tests ``merge``, builds the merge
zero fill while the gathers run, picks AMVP's A, B and temporal candidates with
``CONCAT`` and ``SELECT``, and takes no jump on its common paths. Its results
are those of the old program: result words, AXI write beats and stores matched
in all twelve bench runs with both images, and the reference model gave
identical results for both over 6,000 randomized scenarios (3.5 million
results).

The 1 GHz grade's ``a_hold_zero`` and ``a_unavailable_zero`` fired on the
power-up contents of the collocated hold and capture registers, which have no
reset; each is now checked once a read has loaded its register.

Bench cases, each failing before its mend (``make b0-bench-metal`` applies the
new bench to the metal ECO's sources; ``make fast-power-up-bad`` restores the
old assertions):

.. code-block:: none

   CASE avc_median_a_without_list FAIL           result 250 list 1 (100, 50), expected (0, 0)
   CASE avc_median_c_without_list_spatial FAIL   list 1 (-60, -6), expected (-30, -3)
   CASE avc_median_c_without_list_temporal FAIL
   CASE avc_direct_8x8_spatial FAIL              list 0 (2600, 33), expected (300, 30)
   power-up FAIL: 27 of 36 start states failed   (a_hold_zero in 12, a_unavailable_zero in 20)

and on B0's sources all four cases pass, the twelve runs pass in both
simulators, and the grade passes all 36 start states.

Layouts
-------

.. image:: r19_b0_units.png

Revision B0: cells coloured by unit, the spare pool in white, the median
unit's cells in green (``scripts/draw_layout.py`` on
``build/b0/final/6_final.def``, ``--highlight spare_`` and the 603 cells of
``u_list/u_median`` as ``--mark``).

Each layout came out identical to its build from the same sources in another
folder (final DEF md5); the frozen layout is still f1ad5561.

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF md5
     - Synthesis cells
     - Placed cells
     - Spare gates, ties, clusters
   * - revision B0
     - 86909ad8
     - 84,222
     - 104,637
     - 1,562, 355, 70
   * - 1 GHz grade
     - d8d5e599
     - 81,059
     - 101,279
     - 1,474, 335, 66
   * - low-power revision
     - 51dcda0b
     - 82,584
     - 104,889
     - 1,452, 330, 65

Sign-off verdicts and figures
-----------------------------

.. code-block:: none

   SIGNOFF PASS mvp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B0
     - 1 GHz grade
     - Low-power revision
   * - setup at SS (ps)
     - +47.4
     - +20.6
     - +38.7
   * - hold at FF / SS (ps)
     - +9.2 / +25.3
     - +7.7 / +23.6
     - +8.9 / +22.9
   * - clock slew at TT (ps, at most 60)
     - 46.9
     - 34.4
     - 41.7
   * - static IR drop, VDD / VSS
     - 1.78% / 1.69%
     - 2.08% / 1.99%
     - 1.50% / 1.24%
   * - power on the workload at TT (mW)
     - 89.33
     - 104.85
     - 48.90 (goal 52.0)
   * - cycles per PU, counted row (merge row)
     - 36.82 (27.16)
     - 37.04 (28.11)
     - 36.82 (27.16)
   * - coverage, lines and branches
     - 99.94%, 99.86%
     - 99.94%, 99.86%
     - 99.94%, 99.85%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The project's own checks (``make b0-checks``, ``fast-checks``, ``lp-checks``):

.. code-block:: none

   revision B0
   Verdict: EQUIVALENT (exit 0) (final netlist against B0's RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.5% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   b0-bench-metal: the AVC cases fail on the metal ECO's RTL and programs, as expected
   utilization PASS: 51.92% at floorplan against 52.00%
   hold cells 1728, area 109.96 um2, power 651.04 uW
   clock-checks slow PASS: clk insertion 313.3 ps, clk_lite 294.3 ps, clk skew 54.2 ps, clk_lite skew 14.7 ps,
     port registers within 20.4 ps
   clock-checks fast PASS: clk insertion 214.8 ps, clk skew 31.5 ps, port registers within 16.6 ps

   1 GHz grade
   Verdict: EQUIVALENT (exit 0) (final netlist against the grade's RTL)
   scan-flush PASS: 8 chains of 2510 to 2511 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 7.8% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   utilization PASS: 51.43% at floorplan against 52.00%
   power-up FAIL: 27 of 36 start states failed (fast-power-up-bad: failed on a_hold_zero, as expected)
   hold cells 1951, area 124.53 um2, power 708.74 uW
   clock-checks slow PASS: clk insertion 300.7 ps, clk_lite 290.5 ps, clk skew 35.1 ps, clk_lite skew 9.7 ps,
     port registers within 12.4 ps
   clock-checks fast PASS: clk insertion 207.2 ps, clk skew 26.2 ps, port registers within 8.3 ps

   low-power revision
   Verdict: EQUIVALENT (exit 0) (final netlist against the revision's RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.1% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   utilization PASS: 51.55% at floorplan against 52.00%
   macro-gates PASS: 18 macro clock pins, 18 behind their own gates, in 6_final.odb
   hold cells 3276, area 215.17 um2, power 766.96 uW
   clock-checks slow PASS: clk insertion 311.3 ps, clk_lite 284.4 ps, clk skew 44.6 ps, clk_lite skew 7.2 ps,
     port registers within 19.5 ps
   clock-checks fast PASS: clk insertion 212.7 ps, clk skew 35.3 ps, port registers within 8.5 ps

What failed or went unchecked
-----------------------------

The macros' clock pins take 41.17 of B0's 89.33 mW and 2.10 of the low-power
revision's 48.90 mW (``make power-groups``; 1.97 mW in r18, whose slower
programs accessed the macros less often per cycle). The revision's layout took
3,276 hold cells against r18's 1,506, 1,068 of them at the configuration copy
``u_seq/cfg`` (38 in r18), launched on ``clk_lite`` and captured behind the
copy's gate; no cause was removed.

The first full sign-off run of B0's layout, before the bench patch existed,
failed its bench, coverage and mutants checks because the RTL had the median
mend and the reference model did not yet; it was stopped and its figures are
not used. The surviving control mutant is the AXI4-Lite one of earlier runs,
equivalent under the rule that ``WDATA`` holds while ``WVALID`` is high and
``WREADY`` low. The power figures leave glitch power out, and the macros' power
is only what their Liberty views and ``macro_mw`` state.
