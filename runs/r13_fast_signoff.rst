r13: the 1 GHz grade signed off
===============================

The grade's RTL (the release 1.1 sources with ``fast/10_scale.patch``,
``15_sequencer.patch``, ``20_ports.patch`` and ``30_list_gather.patch``) and its flow
of commit ae0858b, built by ``make fast`` into ``build/fast`` and signed off with
``signoff run signoff/mvp_fast.toml -j 11 --record`` (42 minutes), then ``make
fast-checks``. Final DEF md5 00d9c1c4.

Synthesis gave 81,371 cells (85,751 in the trial) and the floorplan starts at 51.44%
(52.20% in the trial). Placement with ideal clocks meets setup at SS by 2.4 ps, TNS 0,
against -168.9 ps and -3,030 ps in the trial (r11); the placed netlist is EQUIVALENT to
the grade's RTL.

.. code-block:: none

   3_place: worst slack max 2.4, tns max 0.0
   4_cts: setup 7.8 ps (slow), hold -8.5 ps (fast), clk insertion 352 skew 57, utilization 55.3%
   5_route: setup 32.4 ps (slow), hold 8.9 ps (fast), clk insertion 344 skew 55, cells 100351,
            utilization 55.5%, DRC markers 0, antenna nets 0
   spare: 63 clusters, 1408 spare gates, 320 ties, farthest cell 20.4 um
   SIGNOFF PASS mvp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.044124 hold_slack_ns=0.00888 power_mw=104.34 cycles_per_pu_at_8_lanes=31.02
   ir drop/VDD 2.0821 % (at most 3), ir drop/VSS 1.9864 %
   clock_latency_ns=0.317 clock_skew_ns=0.037 port_skew_ns=0.014 clock_slew_ps=36.3
   mutants 29 of 30, control 19 of 20; lines 99.94 %, branches 99.86 %

The project's own checks (``make fast-checks``) all pass: the final netlist EQUIVALENT
to the grade's RTL, the scan flush (8 chains of 2,510 to 2,511 flops), SLVT 8.9% of the
cells, four-state reset and bench (12 of 12), starting utilization 51.44% against 52%,
and the clock tree at SS: clk insertion 344.1 ps (at most 350), clk_lite 315.7 ps, skew
54.8 ps, port registers within 11.6 ps of their mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL, grade flow (r12)
     - 1 GHz grade (r13)
   * - placed setup, TNS
     - -168.9 ps, -3,030 ps
     - +2.4 ps, 0
   * - sign-off setup at SS, hold at FF
     - +12.0 ps, +7.5 ps
     - +44.1 ps, +8.9 ps
   * - cells after routing, before the spare pool
     - 104,666
     - 100,351
   * - hold cells
     - 1,757
     - 2,137 (132.4 um2, 783.5 uW)

Hold cells by class (``make hold-cells``): 1,354 at functional D pins launched behind
another clock gate (918 of them at the configuration copy ``u_seq/cfg``, launched on
``clk_lite``), 327 at SRAM pins, 261 at D pins launched by no flop, and 195 others. The
SRAM class was 611 with the SRAM clocks at the registers' mean; the grade aims them 15 ps
ahead (``flow/fast/cts.tcl``). A 30 ps aim gave 1,157 hold cells but 350.0 ps of
insertion and 78 ps of skew, both at their limits, and was not taken. A trial that
moved the configuration copy's clock gate to the nearest tree net closest to the
``clk_lite`` registers' mean found it already there (+1.2 ps at SS), so the copy's
hold cells come from the spread between single leaves on paths of a flop and an
inverter; it changed nothing and was not kept.

Two mutants survive, both listed: an inverted z-order comparison of the left column in
the gather's code availability (``mvp_gather_address.sv`` line 127), which the locked
bench does not reach, and the AXI4-Lite microcode write condition that survived in
release 1.1 as well.

.. image:: r13_fast_units.png

In the picture the arithmetic unit (orange) now sits at the east edge beside the
microcode pair, and the port registers line the west, south and east edges.

Not run: the whole ``make signoff`` of the five layouts that release 1.2 needs.
