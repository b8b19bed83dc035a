r20: release 1.5, the pipeline assertions across a short core reset
===================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran on a fresh clone of
commit 666ee8f with an empty build folder. It built the frozen layout, revision
B0, the 1 GHz grade and the low-power revision, then ran for each of the three
in turn the recorded sign-off run and the project's own checks, B0 first. All
three gave SIGNOFF PASS and every own check passed. The whole run took
1 hour 59 minutes (exit status 0).

Cause and fix
-------------

A core reset held low for the shortest allowed time, four ``clk`` cycles,
empties every unit pipeline. The gather's ``a_four_cycles`` compares each
write-back with the issue four cycles earlier, and the grade's
``a_six_stages`` compares the scaling unit's last stage with the last lane fed
five cycles earlier. Both were off only in the cycles with ``rst`` high. The
issue strobe is still 1 in the first of those cycles, since the sequencer's
registers have not yet seen the reset, so after a reset of four or five cycles
the look-back still reached an issue that the reset had dropped, and the check
expected a write-back that rightly never came. The pipelines, the ports and
every later result were right.

Both assertions now expect the write-back only when no cycle of the look-back
window had ``rst`` high (``b0/15_reset_window.patch`` for the gather in all
three configurations, ``fast/40_reset_window.patch`` for the grade's scaling
unit). The equality stays whole, so it also checks that a reset empties the
pipeline. The other assertions that look back were read against the same
reset: ``a_write_target`` fires only on a write-back, which the reset removes;
the grade's ``a_unavailable_zero`` and ``a_hold_zero`` follow the read enables
of registers that have no reset; ``a_live_at_lite_edge`` looks back one cycle
at the power-on reset. None shares the cause.

The core reset run gained two cases (``b0/40_reset_bench.patch``): a program
at word 200 issues three ``GATHER``\ s and two ``SCALE``\ s for each PU, and
rounds of one CTU record and forty 8x8 PUs are cut by 31 resets of four cycles
and 30 of five, 30 to 90 cycles after the start. After each reset STATUS is
read and a full round is checked against the model. The simulator's
assertion failures in that run, with the chain built without the patch in
question (``make b0-reset-bad``, ``fast-reset-bad``, ``lp-reset-bad``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Without the patch
     - With it
   * - revision B0
     - 11 ``a_four_cycles``, run FAIL
     - run PASS
   * - 1 GHz grade, without the gather's patch
     - 12 ``a_four_cycles``, run FAIL
     - run PASS
   * - 1 GHz grade, without the scaling unit's patch
     - 12 ``a_six_stages``, run FAIL
     - run PASS
   * - low-power revision
     - 11 ``a_four_cycles``, run FAIL
     - run PASS

The bench's own case lines read PASS in the failing runs, because the results
and STATUS were right; the runs fail on the simulator's exit status.

.. code-block:: none

   ERROR: build/b0/reset-bad/src/rtl/mvp_gather.sv:326: [ProcAssertFail] concurrent assertion failed
          Scope: mvp_tb.dut.u_mem.u_gather.a_four_cycles
   b0-reset-bad: the core reset run fails on a_four_cycles without its patch, as expected
   fast-reset-bad: the core reset run fails on a_six_stages without its patch, as expected

Layouts
-------

The patches touch assertions only. Synthesis gave the netlists of run r19 bit
for bit (md5 27892ab1, e7fc4b3f and 392cfc68), so every layout stage kept its
result, and the final DEFs are r19's: 86909ad8 (B0), d8d5e599 (grade) and
51dcda0b (revision); the frozen layout is still f1ad5561. Each final netlist
is EQUIVALENT to its changed RTL. Layout pictures are those of r19
(``r19_b0_units.png``).

Sign-off verdicts and figures
-----------------------------

The three recorded runs wrote their rows to ``runs/signoff.csv``; they are equal,
figure for figure, to r19's, so the file is unchanged.

.. code-block:: none

   SIGNOFF PASS mvp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure came out as in r19 (B0, grade, revision): setup +47.4, +20.6 and
+38.7 ps at SS; hold +9.2 / +25.3, +7.7 / +23.6 and +8.9 / +22.9 ps at FF /
SS; 89.33, 104.8 and 48.9 mW on the workload; IR drop 1.78 / 1.69%,
2.08 / 1.99% and 1.50 / 1.24%; 36.82, 37.04 and 36.82 cycles per PU; coverage
of lines and branches 99.94 / 99.86%, 99.94 / 99.86% and 99.94 / 99.85%;
mutants 30 of 30 and 19 of 20 in control on each (the AXI4-Lite survivor).

The project's own checks (``make b0-checks``, ``fast-checks``, ``lp-checks``):

.. code-block:: none

   revision B0
   Verdict: EQUIVALENT (exit 0) (final netlist against B0's RTL with the new patches)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.5% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   b0-bench-metal: the AVC cases fail on the metal ECO's RTL and programs, as expected
   b0-reset-bad: the core reset run fails on a_four_cycles without its patch, as expected
   utilization PASS: 51.92% at floorplan against 52.00%
   hold cells 1728, area 109.96 um2, power 651.04 uW
   clock-checks slow PASS: clk insertion 313.3 ps, clk_lite 294.3 ps, clk skew 54.2 ps, clk_lite skew 14.7 ps,
     port registers within 20.4 ps

   1 GHz grade
   Verdict: EQUIVALENT (exit 0)
   scan-flush PASS: 8 chains of 2510 to 2511 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 7.8% (at most 35%) of the cells in 6_final.v
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   fast-power-up-bad: failed on a_hold_zero, as expected
   fast-reset-bad: the core reset run fails on a_four_cycles without its patch, as expected
   fast-reset-bad: the core reset run fails on a_six_stages without its patch, as expected
   hold cells 1951, area 124.53 um2, power 708.74 uW
   clock-checks slow PASS: clk insertion 300.7 ps, clk_lite 290.5 ps, clk skew 35.1 ps, clk_lite skew 9.7 ps,
     port registers within 12.4 ps

   low-power revision
   Verdict: EQUIVALENT (exit 0)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.1% (at most 35%) of the cells in 6_final.v
   bench-4state PASS: 12 of 12 runs
   power-up PASS: 36 of 36 start states
   macro-gates PASS: 18 macro clock pins, 18 behind their own gates, in 6_final.odb
   lp-reset-bad: the core reset run fails on a_four_cycles without its patch, as expected
   hold cells 3276, area 215.17 um2, power 766.96 uW
   clock-checks slow PASS: clk insertion 311.3 ps, clk_lite 284.4 ps, clk skew 44.6 ps, clk_lite skew 7.2 ps,
     port registers within 19.5 ps

What failed or went unchecked
-----------------------------

Nothing failed. The new cases run in the sign-off command's bench as part of
the core reset run, whose time there was not taken apart. The bench's case
verdicts do not see assertion failures, so the case fails through the run's
exit status alone. The weaknesses listed in the README stay as they were, less
the one that this release corrects.
