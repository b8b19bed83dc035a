r16: the z-order cases in every build, and sign-off's function group on all five
===============================================================================

The grade's mutant draw in r13 inverted the z-order comparison of the left column
in the gather's code availability (``left_avail`` in ``rtl/mvp_gather_address.sv``,
the copy for ``LEFT_4``, the position (x - 1, y + 8)), and no bench run failed. The
bench now has a ``zorder`` test, which the ``neighbours`` run carries after a second
power-on, so the design files keep their twelve runs. Its five cases paint the
neighbour stores with distinct MVs and probe PUs whose left-column positions lie
before and after them in z-order:

.. list-table::
   :header-rows: 1

   * - Case
     - Program and CTU
     - What it decides
   * - ``zorder_hevc_program``
     - HEVC merge and AMVP, 16-unit CTUs at X0 = 0 and 16
     - ``A0`` and ``A1`` before and after, ``A0`` at x = 0 from the CTU to
       the left, no left CTU at X0 = 0
   * - ``zorder_av1_program``
     - AV1, 16-unit CTU
     - ``A`` and ``A1`` before, ``A1`` after (PARTITION_VERT_A right halves)
   * - ``zorder_av1_own_program_ctu_16``
     - the bench's stack program, 16-unit CTU
     - ``LEFT_0`` before, ``LEFT_1`` to ``LEFT_7`` after
   * - ``zorder_av1_own_program_ctu_32``
     - the bench's stack program, 32-unit CTU
     - all eight ``LEFT_k`` before, X0 = 0
   * - ``zorder_avc_program``
     - AVC, 4-unit macroblocks
     - ``A`` before, and from the left macroblock at x = 0

Every result is compared with the reference model, and each probe also has an
``expect_mv`` worked out from the specification. ``make bench-zorder-bad`` runs the
test on two deliberately broken copies of the RTL, the comparison inverted for
every left-column code and for ``LEFT_4`` alone, and passes only when the named case
sees a result other than the model's; CI runs it. By hand, each of the eleven
single-call inversions (``A0``, ``A1``, ``A``, ``LEFT_0`` to ``LEFT_7``) fails the test
on the frozen, metal and grade RTL; with the bench of release 1.2, those of
``LEFT_1`` to ``LEFT_7`` passed every run.

The ECO's and the metal ECO's bench patches needed their context refreshed
(the ``case (test_name)`` hunk and a 181-line offset); they make the same changes
as before, and the neighbours run now goes neighbours, z-order, range check and,
in the metal ECO, partner rules.

Function group
--------------

``signoff run signoff/NAME.toml --only function --record --out build/signoff/fn_NAME``
at commit c0791ff, for each configuration (all SIGNOFF PARTIAL,
as ``--only`` gives, with design, bench, gatesim, coverage and mutants passing; the
recorded bench figures equal those in ``runs/signoff.csv``, which is unchanged):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
     - Neighbours run
     - Time
   * - ``mvp``
     - 30 of 30
     - 19 of 20
     - 99.94% (1,633 of 1,634)
     - 99.86% (696 of 697)
     - 39,117 cycles (23,022 before)
     - 10.7 min, 7 jobs
   * - ``mvp_eco``
     - 30 of 30
     - 20 of 20
     - 99.94%
     - 99.86%
     - 92,232 (75,079)
     - 13.5 min, 7 jobs
   * - ``mvp_spare``
     - 30 of 30
     - 19 of 20
     - 99.94%
     - 99.86%
     - 92,232 (75,079)
     - 12.5 min, 7 jobs
   * - ``mvp_metal``
     - 30 of 30
     - 19 of 20
     - 99.94% (1,640 of 1,641)
     - 99.86% (706 of 707)
     - 180,987 (163,870)
     - 12.5 min, 12 jobs
   * - ``mvp_fast``
     - 30 of 30
     - 19 of 20
     - 99.94% (1,656 of 1,657)
     - 99.86% (712 of 713)
     - 185,127 (171,096)
     - 16.4 min, 7 jobs

The grade's draw is the same as in r13, and its mutant 11, the inverted ``LEFT_4``
comparison, is now caught by the ``neighbours`` run:

.. code-block:: none

   11,all,caught,"test=neighbours,seed=5","...fast/src/rtl/mvp_gather_address.sv:127: 'z_index(column_left, v[4:0]) < z_limit'
      inverted in '(v < size) & (z_index(column_left, v[4:0]) < z_limit)', in the logic of u_mem.u_gather.u_address.code_avail"

The one control survivor of the frozen, spare, metal and grade draws is the same
mutant on the AXI4-Lite write path, ``'w_fire && write_ok && aw_ucode' inverted as
the condition of 'case (aw_addr[3:2])'`` in ``u_lite.piece3``. It is equivalent under
the AXI4-Lite rule that ``WDATA`` holds while ``WVALID`` is high and ``WREADY`` low
(the argument of r08), so it gets no case. The ECO's draw does not pick it. The
line left uncovered is ``mvp_axil_csr.sv:244`` in every build, as before.

The workload run and its figures are unchanged (29.93 cycles per PU at 850 MHz,
31.02 in the grade), since the new test rides in another run. No layout changed:
the five final DEFs are still f1ad5561, 7393653b, 9b82cd3b, e3b11912 and 00d9c1c4.

Weaknesses of the test: ``A`` and ``LEFT_0`` always come before the PU, so only a
wrongly unavailable one can be shown; ``LEFT_4`` to ``LEFT_7`` come after the PU only
in a 16-unit CTU and before it only in a 32-unit one; and a few probes expect an
empty lane or the zero fill, where the model comparison catches a change that the
MV check alone would not (a changed reference index).
