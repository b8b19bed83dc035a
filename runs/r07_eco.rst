r07: ECO, range check on collocated MVs
=======================================

The ECO adds the range check of ``doc/interface.rst`` (Collocated range check)
to the frozen layout of r06. Its RTL, model and bench changes are patches in
``eco/`` that ``make eco-src`` applies to a copy of the sources; the ECO stage
(``make eco-layout``, ``flow/eco.tcl`` and ``flow/eco_timing.tcl``) edits the
frozen routed database. Figures are from the ECO layout of commit a181d93 on
the r06 layout; its whole sign-off ran in the release run (r08).

Patch
-----

``eco/10_rtl.patch`` puts the check in ``mvp_col_store`` between each half's
capture registers and everything that they feed, and adds two assertions to
the gather: every issue writes its lanes back exactly four cycles later, into
the register and quad that it named. ``eco/20_bench.patch`` gives the model the
check and the bench its cases, which the neighbour run carries after its own
(the sign-off bench allows twelve runs). Only the collocated hold register's
bit 78 and the lane registers change their next state.

On the frozen RTL (``make eco-bench-frozen``, only the bench patch applied) the
neighbour run fails on the first probe result, as it must:

.. code-block:: none

   bench-4state: +test=neighbours +seed=5: BENCH FAIL, simulator exit 0: ERROR [cycle 33808]
     result 734: expected 04000000000800000000000000000000, seen 0400000000085112fcf40230feac4001

Ten range cases fail there (60 errors in the probe of both halves, 32 on the
edges of the used components, 107 in the mid-workload traffic, and the HEVC
fallback and AVC direct cases); the three cases that test only kept units pass.
With both patches every run passes in the four-state simulator and in the
sign-off bench, and the workload's cycles per PU are unchanged (29.93 in the
sign-off bench). A mutant of the assertion (five cycles for four) fails the
power-on run at once.

ECO stage
---------

The stage reads the frozen ``6_final.odb`` and moves no cell of it: each new
cell takes the nearest run of abutting fillers in a row of the ECO area, at the
mean place of the cells that drive its inputs, and only the fillers that it
covers go. The capture registers' outputs run far east to the vector
registers, so each of the 132 outputs that the check taps (128 MV bits and
four ``use`` bits) gets a buffer beside its register that takes over the far
loads; the register then drives only the check, the buffer and its scan link.
The checked ``avail`` bit of each half takes the former loads of the
register's output, except the scan chain.

.. code-block:: none

   eco: ECO area 58.6 48.1 133.8 73.1
   eco: 182 cells added, 182 nets added, 330 loads moved, 769 fillers removed
   eco: DRC markers 0, 182 cells added, 769 fillers removed, 316 nets rerouted
   eco timing: changed paths setup 19.4 ps (slow), hold 37.1 ps (fast), 64.1 ps (slow), 107 cells resized

The 182 cells are 132 buffers and 50 gates of the check (AND5, NAND3, XOR2,
AOI22, NOR2, OR3, all SLVT). The changed nets were routed again incrementally,
with no DRC marker, and the gaps filled again. ``flow/eco_timing.tcl`` times
the changed paths in a fresh session from the saved database, since on a trial
the editing session's timing did not follow the edits reliably. A
changed path that misses setup has its cells swapped to SLVT, which keeps every
site and wire: 107 cells (71 in the vector registers' write selection, 35
repair buffers, one capture register). Trials on the r05 layout, with its
scattered capture registers, missed by 135 ps (check cells in SLVT) and 127 ps
(with the isolating buffers), which led to the placement region of r06.

.. list-table::
   :header-rows: 1

   * - Changed paths, extracted in the session
     - Slack (ps)
   * - setup at SS, worst (capture register ``u_col_mv1/rdata[58]`` through the
       check to ``u_vrf/g_reg[3].g_lane[6].value[66]``)
     - +19.4
   * - setup at SS, bottom-right read: capture registers into the hold
       register's bit 78
     - +730.8
   * - setup at SS, hold register into the lane registers (unchanged path)
     - +196.1
   * - hold at FF, worst
     - +37.1
   * - hold at SS, worst
     - +64.1

Own checks
----------

``make eco-checks`` on the ECO's netlist, patched RTL and layout, all passing:

.. code-block:: none

   eco-equivalence: EQUIVALENT, the ECO layout's netlist against the patched RTL, scan_en held at 0
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.9% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   eco-bench-frozen: the range cases fail on the frozen RTL, as expected
   eco-margin PASS: worst slack 19.4 ps, margin 0 ps; ECO area density 7.2%, limit 60%
   clock-checks slow PASS: clk insertion 296.8 ps, clk_lite 274.5 ps, clk skew 40.6 ps, port registers within 16.7 ps
   clock-checks fast PASS: clk insertion 206.0 ps, clk_lite 191.6 ps, clk skew 33.7 ps, port registers within 17.5 ps

The sign-off ``frozen`` check against the r06 DEF, run alone before the
release: 6 of 6 items, 182 cells added, 0 removed, 107 resized, 0 moved, 319
nets rerouted. A first version named a net and a cell alike
(``eco_col_check_h0_avail``), which the netlist reader refused; the gate is now
``..._avail_gate``. A filler exception in the frozen table matched no change,
since removed fillers are not counted, and was taken out.

.. image:: r07_eco_units.png
