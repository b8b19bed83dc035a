r06: frozen layout closed for the ECO, recorded sign-off run
============================================================

The RTL of commit 8dbe52b is unchanged. The flow of commit e2a4854 changed in
two places, both found by reading r05's record and reports, and the layout was
rebuilt from scratch. ``signoff run signoff/mvp.toml -j 10 --record`` judged it
at commit e2a4854 and gave SIGNOFF PASS (58 minutes). The locked limits now
carry the outline goal (die area at most 47,730 um2), copied unchanged to
``signoff/mvp.limits.toml`` at commit 3ba52f3.

Hold cells
----------

r05 had 9,235 hold cells (``hold*``, 554 um2), 8,160 of them in front of
scan-in pins, and 8,133 of those on a chain link between flops under two
different clock gates. ``make hold-cells`` counts them by endpoint class. The
chains were stitched by location after global placement, so a chain changed
clock gate every few flops. Two flops under different gates share little of the
tree, and the 5% derates on the unshared part (10 to 15 ps at FF) used up the
margin of a bare SI link: an SLVT launch gives 25.6 ps clock-to-output against
7.4 ps SI hold and 8 ps uncertainty. The repair margins (5 and 6 ps) only added
to that.

The clock tree stage now stitches the chains again once the tree is built
(``restitch_scan_chains`` in ``flow/scan.tcl``). It walks the tree depth first,
keeps the flops of one clock gate or one ungated leaf together, each next flop
the nearest, and cuts eight chains of 2506 and 2507 flops. A trial on a fresh
tree counted 9 SI links under 5 ps slack, against 1,048 in location order; a
strict leaf-and-arrival order reached 4 but needed 42% more link wire.

.. list-table::
   :header-rows: 1

   * - Hold cells (``make hold-cells``)
     - r05
     - r06
   * - total
     - 9,235
     - 2,171
   * - area
     - 553.7 um2
     - 141.8 um2
   * - power (SS, default activity)
     - 1,236 uW
     - 780 uW
   * - at scan-in pins
     - 8,160
     - 81
   * - at functional D pins
     - 663
     - 1,155
   * - at SRAM pins
     - 256
     - 798

Hold cells at functional D pins and SRAM pins rose. Most of the functional ones
are launched under another clock gate (609), and 467 are launched by no flop
(ports and macros). Their cause was not analysed further. Hold is met in both
modes at FF (+8.9 ps) and SS (+25.3 ps), and the scan flush passes on the
routed netlist.

ECO margin and the collocated registers
---------------------------------------

``make eco-margin`` reports the worst setup slack at SS of the collocated read
path group: every capture-register bit of both halves and of the hold register
into the lane registers, and the capture registers into the hold register. On
r05 it was 172.9 ps (190.6 ps with sign-off's SPEF), so the 100 ps of the plan
were there. The ECO area was at 32.1% density.

A trial ECO on r05 still missed setup by 127 ps, because the capture registers
were scattered: the MV registers of one half spread over 50 by 80 um, one of
them 40 um west of the macros, and a mode register 150 um east. The check's
cells, placed at the mean of their inputs, started on long wires (clock to
output 164 ps). The rows beside the macros' pins are cut by the halos, so the
registers had no place next to the pins. The floorplan now keeps the 282
capture and hold registers in the ECO area by a placement region. The placer
keeps other cells out of it as well, so the area stands at 6.0% density.

.. code-block:: none

   eco-margin: worst 176.1 ps from u_mem/u_col/g_half[0].g_half0.u_col_mode0/rdata[14]$_DFF_P_
     to u_vrf/g_reg[1].g_lane[4].value[69]$_DFF_P_/D, 15 cells, cells 833.6 ps, wires 83.7 ps, 271.9 um apart
   eco-margin: ECO area (58.6 48.1) to (133.8 73.1) um: density 6.0% without fillers and taps,
     119962 of 127972 sites free (1749.0 um2)
   eco-margin PASS: worst slack 176.1 ps, margin 100 ps; ECO area density 6.0%, limit 60%

Synthesis folds the gather's AND-OR level into the vector registers' write
selection, so the worst path from the ``avail`` bit runs through 15 cells and
270 um to a lane register. The ECO on this layout met setup on the changed
paths by 19.4 ps (run r07).

Worst paths
-----------

``make worst-paths`` on the final layout, extracted in the session (which
reads a few ps more pessimistic than sign-off's own extraction):

.. code-block:: none

   Setup at SS, func mode
   Start point                      End point                                     Slack ps  Depth  Path ps  Cell %
   u_list/stage_lanes[368]$_DFF_P_  u_vrf/g_reg[0].g_lane[5].value[81]$_DFF_P_/D      17.5     38   1067.8      99
   u_list/stage_lanes[368]$_DFF_P_  u_vrf/g_reg[1].g_lane[2].value[82]$_DFF_P_/D      18.2     38   1055.1      99
   m_axi_awready                    u_axi/w_to_load[3]$_DFFE_PP_/D                    18.5     11    442.1     100
   u_list/stage_lanes[656]$_DFF_P_  u_vrf/g_reg[2].g_lane[3].value[84]$_DFF_P_/D      22.1     37   1043.7      99
   u_arith/u_scale/stage1_tb[1]     u_arith/u_scale/product_value[22]$_DFF_P_/D       23.0     27   1062.6     100
   (and five more u_list to u_vrf paths at 22.2 to 24.1 ps)

   Hold at FF, func and shift mode (the same ten)
   u_list/stage_lanes[754]$_DFF_P_  u_list/stage_lanes[564]$_DFF_P_/SI                 9.2      0     25.9     100
   u_seq/select_buf[0]$_DFF_P_      u_seq/capture_bank$_DFF_P_/SI                      9.6      0     26.5     100
   u_axi/address_q[1]$_DFFE_PP_     u_axi/address_q[3]$_DFFE_PP_/SI                    9.6      0     27.1     100
   (and seven more SI links at 9.8 to 10.7 ps)

Setup is limited by two deep cones of logic, not by wire (1% of the delay).
The list unit's lane stage feeds the vector registers' write selection through
37 to 40 cells: the select and concatenate operations that place a lane into
any destination lane of any register. Sign-off's worst is the scaling unit's
product (+28.5 ps, 27 cells). The next change to raise the slack would split
the list unit's lane placement over the stage register that it already has, or
give the product one more pipeline stage; both are RTL changes, which the
freeze rules out without a failing report. Hold is limited by bare SI links
inside one gate's group, at the FF clock-to-output of an SLVT flop, and meets
the 6 ps repair margin with a few ps to spare.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (18e394f)
     - r06 (e2a4854)
   * - setup, SS functional
     - +15.1 ps
     - +28.5 ps
   * - hold, FF / SS
     - +9.2 / +26.2 ps
     - +8.9 / +25.3 ps
   * - placed cells, cell area
     - 109,417, 16,607 um2
     - 103,777, 16,327 um2
   * - utilization, routed
     - 56.5%
     - 55.9%
   * - wire length
     - 1.265 m
     - 1.347 m
   * - hold cells
     - 9,235
     - 2,171
   * - clk insertion SS / FF, skew SS
     - 296.2 / 201.6, 48.2 ps
     - 296.9 / 206.0, 40.6 ps
   * - clk_lite insertion SS, skew SS
     - 291.0, 23.1 ps
     - 274.5, 11.1 ps
   * - port registers within (SS)
     - 14.9 ps
     - 16.7 ps
   * - SLVT share, routed
     - 8.7%
     - 8.6%
   * - IR drop VDD / VSS
     - 1.78% / 1.69%
     - 1.77% / 1.69%
   * - power (workload, TT)
     - 89.5 mW
     - 88.7 mW
   * - ECO margin, ECO area density
     - 172.9 ps, 32.1%
     - 176.1 ps, 6.0%

The link wire of the scan chains grew by 7%, and the total wire length with it.

Sign-off
--------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        15 of 15 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 570 s
   PASS  lvs          7 of 7 items passed, 1249 s
   PASS  slack        36 of 36 items passed, 1846 s
   PASS  gatesim      24 of 24 items passed, 2069 s
   PASS  routing      6 of 6 items passed, 2472 s
   PASS  rtl          7 of 7 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 2807 s
   PASS  drc          3 of 3 items passed, 2859 s
   PASS  ir           2 of 2 items passed, 3431 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (size, structure, placement, grid, crossings, macros,
electrical, parasitics, corners, power, exceptions, clocks, constrained, sdc)
passed as in r05. Coverage is 99.94% of lines and 99.86% of branches (the
default arm of the register write decode stays uncovered), mutants 30 of 30
and 20 of 20 in control logic. The bench now prints cycles per PU for each
program from the workload run: HEVC merge 28.59, HEVC AMVP 54.48, AVC spatial
56.82, AVC temporal 59.11, AV1 63.73.

The project's own checks on the same layout (``make frozen-checks``) pass:

.. code-block:: none

   equivalence: EQUIVALENT, the placed netlist against the RTL, scan_en held at 0
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.6% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   eco-margin PASS: worst slack 176.1 ps, margin 100 ps; ECO area density 6.0%, limit 60%
   clock-checks PASS: slow PASS fast PASS

Rebuild
-------

The layout is the start of the ECO, so ``make`` must rebuild it from committed
files. A second build from a clean worktree of commit e2a4854 with an empty
build folder gave the same synthesized netlist and a final DEF identical byte
for byte (md5 f1ad5561). The GDS files differ in their bytes, since the writer
stamps the time; both are streamed from that DEF.

Not judged: antenna (the kit has no rules), frozen, rebuilt, levels and faults
(nothing listed). The SRAM figures rest on typical-only views and are
estimates.

.. image:: r06_final_layout.png
