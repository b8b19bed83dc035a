r18: release 1.3, the low-power revision and make signoff over six layouts
==========================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran on a fresh clone of
commit b7bcb33 with an empty build folder. It built the frozen layout to GDS, the
ECO, the spare base, the metal ECO and the 1 GHz grade as in r14, then the
low-power revision's patched copy, its synthesis and its layout with the spare
pool (about 25 minutes of builds in all). It then ran, for each of the six
layouts in turn, the recorded sign-off run at 13 jobs and the project's own
checks on that layout, the revision first. All six gave SIGNOFF PASS and every own check passed.
The whole run took 3 hours 8 minutes (exit status 0): about 25 minutes of builds,
then the sign-off runs one at a time (28, 24, 27, 26, 30 and 28 minutes by each
run's own clock), each followed by its own checks. The revision's run wrote its
first rows to ``runs/signoff.csv``; the rows that the other five runs wrote are
equal, figure for figure, to those already committed, so only the revision's
rows are new.

Each released layout came out identical to the one it had given before, and the
revision identical to its build from the same commit's sources in a folder of
its own (final DEF md5; the grade's and the revision's signed-off DEFs are
``build/fast/final/6_final.def`` and ``build/lp/final/6_final.def``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF md5
     - Earlier builds that gave it
   * - frozen design
     - f1ad5561
     - r06, r08, r10, r14
   * - ECO
     - 7393653b
     - r07, r08, r10, r14
   * - spare base
     - 9b82cd3b
     - r09, r10, r14
   * - metal ECO
     - e3b11912
     - r09, r10, r14
   * - 1 GHz grade
     - 00d9c1c4
     - r13, r14
   * - low-power revision
     - e34cc902
     - the same sources built in a folder of their own

The low-power revision
----------------------

.. image:: r18_lp_units.png

Cells coloured by unit, the spare pool in white, and each macro clock pin's gate
and clock buffer in green, beside its macro (``scripts/draw_layout.py`` on
``build/lp/final/6_final.def``, ``--highlight spare_`` and the 36 gate and buffer
names as ``--mark``).

Sign-off (``signoff/mvp_lp.toml``, 28 minutes):

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS mvp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power total | 48.23 mW on the run test=workload, mode func, corner TT
   slack setup/func/SS | 0.020438 ns, u_arith/u_scale/stage2_factor0[3] to stage3_list0[18]
   slack hold/func/FF | 0.00834 ns, u_list/stage_match[14] to stage_match[5]/SI
   slack hold/func/SS | 0.023518 ns
   clocks slew/func/TT | 45.494 ps (at most 60); 0 of 20050 pins over
   ir drop/VDD | 1.3321 % (at most 3);  ir drop/VSS | 1.3546 % (at most 3)
   coverage: lines 99.939 %, branches 99.851 %; mutants 30 of 30, control 19 of 20
     (the survivor is the AXI4-Lite piece3 mutant, equivalent under the WDATA rule, r08)

The project's own checks on it (``make lp-checks``):

.. code-block:: none

   Verdict: EQUIVALENT (exit 0) (final netlist against the revision's RTL)
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 7.6% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   utilization PASS: 51.55% at floorplan against 52.00%
   macro-gates PASS: 18 macro clock pins, 18 behind their own gates, in 6_final.odb
   clock-checks slow PASS: clk insertion 331.3 ps (at most 350), clk_lite insertion 305.1 ps
     (at most 420), clk skew 46.4 ps (at most 80), clk_lite skew 12.3 ps, port registers within 15.1 ps
   clock-checks fast PASS: clk insertion 225.9 ps, clk skew 39.1 ps, port registers within 12.2 ps

The macro pins count among the clock checks' sinks behind their gates (16 macros
on clk at SS, the last sink at 331.3 ps being a capture register of the collocated
store). The flow's own timing at the last stage: setup +11.4 ps, hold +8.5 ps at FF,
no overflow, 0 DRC markers; the spare pool adds 1,430 gates and 325 ties in 64
clusters, no cell farther than 20.5 um from one.

Power on the workload at TT, by group (``make power-groups``), the tape-out's
from r15 (run r14's power check) and the revision's from this run:

.. list-table::
   :header-rows: 1

   * - Group
     - Metal ECO (mW)
     - Low-power revision (mW)
   * - macros, Liberty clock pins
     - 41.17
     - 1.97
   * - macros, other pins and leakage
     - 2.09
     - 2.08
   * - macros, the limits' ``macro_mw``
     - 38.40
     - 38.40
   * - clock tree buffers and inverters
     - 2.68
     - 2.35
   * - clock gates
     - 0.14 (186)
     - 0.18 (224)
   * - flops behind a clock gate
     - 0.84 (17,920)
     - 0.89 (18,928)
   * - flops on the ``clk_lite`` divider
     - 0.29 (564)
     - 0.29 (564)
   * - flops on the clock port
     - 1.64 (1,566)
     - 0.64 (558)
   * - hold cells
     - 0.013 (2,171)
     - 0.012 (1,506)
   * - other logic
     - 1.43
     - 1.42
   * - total
     - 88.70
     - 48.23

The macro gates save 39.2 mW, the register gates 1.0 mW and the smaller tree
0.3 mW. Of the 48.23 mW, 38.40 are the limits' fixed macro power, which the power
check adds to each macro whatever its activity.

Macro activity on the workload (``make activity``, counters on the wrappers'
free-running clock): each of the 18 pins pulses on exactly its accessed cycles,
142,854 pulses against 3,005,568 free-running edges (4.75%). The microcode's
second bank, which the workload never addresses, now opens only while a branch
resolves (12,977 cycles, 7.77%, against 54,013 reads before).

.. code-block:: none

   instance                    pin   open    idle  open %
   u_seq.u_ucode0.u_macro      clk   54409  112563  32.58
   u_seq.u_ucode1.u_macro      clk   12977  153995   7.77
   above-row, per macro        clk   3247 to 3408     1.94 to 2.04
   collocated, per macro       clk   4436 and 5328    2.66 and 3.19
   u_mem.u_scratch.u_*.u_macro rclk  12858  154114   7.70
   u_mem.u_scratch.u_*.u_macro wclk   1760  165211   1.05

Hold cells by class (``make hold-cells``, r15's classes) beside the tape-out's:

.. code-block:: none

   class                              tape-out   revision
   scan-in (SI)                             81         81
   functional D, same clock leaf            66          0
   functional D, same gate, other leaf      13          4
   functional D, other clock gate          609        379
   functional D, launched by no flop       467        219
   SRAM macro pins                         798        658
   other                                    57         37
   several classes                          80        128
   total                                 2,171      1,506

The SRAM pins keep most of theirs: 304 on the microcode write data from the
``clk_lite`` staging registers, 92 from ``piece3``, 98 on the scratch write data.
The macro pins land at the registers' mean. A lead would take cells off the
inputs but put them on the read data, whose capture registers meet hold by only
10.6 ps at FF (11.9 ps for the scratch), so the taps stay at the mean and no
cause was removed. The configuration copy's cells fell from 206 to 38 (all at
``u_mem/port_base``) without a change aimed at them.

Sign-off verdicts and figures
-----------------------------

.. code-block:: none

   SIGNOFF PASS mvp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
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
   * - ``mvp_lp`` (850 MHz)
     - +20.4
     - +8.3
     - 48.23
     - 29.93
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
     - 31.02

Every own check passed on each layout: the final netlists EQUIVALENT to their
RTL, the scan flush, SLVT share, four-state reset and bench, the ECO margin and
gather slack on the 850 MHz layouts, the starting utilization of the grade
(51.44%) and of the revision (51.55%), the revision's macro gates, and the
clock checks at SS and FF on every layout. ``make handoff`` then wrote the views
of the metal ECO layout, the grade and the revision.

What failed or went unchecked
-----------------------------

A separate recorded sign-off run of the revision, started beside a CI run on the
same machine, was stopped by the kernel's out-of-memory killer 7 minutes in; the
release run's recorded run of ``signoff/mvp_lp.toml`` took its place. An earlier
unrecorded run on the revision's layout with the macro gates alone (before the
register gates) passed every item but the record, at 49.44 mW. The power figure
leaves glitch power out (activity from a run without cell delays), and the
macros' power is only what their Liberty views and ``macro_mw`` state.
