r15: where the workload power and the hold cells go
===================================================

Report only: no layout, RTL or constraint changed. The figures come from the
sign-off reports of release run r14 (layouts of commit d00540a, whose final DEFs
are unchanged), read by the report scripts of the commit that adds this record:

* ``make power-groups`` splits the power check's per-instance table of the metal
  ECO layout (the tape-out) and of the 1 GHz grade into instance groups, and fails
  unless the groups add up to the check's total (they do, to 0.1 uW).
* ``make activity`` runs the workload (``+test=workload``, the run that the power
  check simulates) on the RTL of both builds with counters bound into the SRAM and
  clock-gate models, and traces the flops behind each gate in the final netlists.
  Every macro's enable duty agrees with the power check's gate-level activity to
  within 0.0021.
* ``make hold-cells`` (with the power check's table, for the cells' power on the
  workload) and ``make hold-paths`` at SS and FF on the frozen, metal ECO and grade
  layouts.

The bad cases ``power-groups-bad`` (one clock buffer left out of the table) and
``activity-bad`` (a count line and the bench verdict removed) fail as they must.

Power by group
--------------

At TT on the workload, with the limits' ``macro_mw`` added on top of each macro's
Liberty power as the check does (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Metal ECO (850 MHz)
     - 1 GHz grade
   * - total, as the power check gives it
     - 88.70
     - 104.34
   * - the check's classes: clock network, sequential, combinational, macros
     - 2.82, 2.77, 1.44, 81.67
     - 3.74, 3.20, 1.69, 95.71
   * - macros, Liberty clock pins
     - 41.17
     - 48.42
   * - macros, other pins
     - 0.03
     - 0.03
   * - macros, leakage
     - 2.06
     - 2.06
   * - macros, ``macro_mw`` of the limits
     - 38.40
     - 45.20
   * - clock tree buffers and inverters (1,665 and 1,686 cells)
     - 2.68
     - 3.58
   * - clock gates (186 and 189)
     - 0.14
     - 0.16
   * - flops behind a clock gate (17,920 and 18,019)
     - 0.84
     - 0.99
   * - flops straight on the clock port (1,566 and 1,500)
     - 1.64
     - 1.87
   * - flops on the ``clk_lite`` divider (564)
     - 0.29
     - 0.34
   * - hold cells (2,171 and 2,137)
     - 0.013
     - 0.010
   * - other logic (u_vrf 0.42, u_mem 0.40, u_list 0.24, u_arith 0.18 at 850 MHz)
     - 1.42
     - 1.68
   * - spare gates, ties, fillers, taps
     - 0.008
     - 0.005

By macro group (metal ECO, mW; clock pin, other pins, leakage, ``macro_mw``): microcode
(2 macros) 4.58, 0.02, 0.26, 6.00; above-row store (8) 18.30, 0.01, 1.03, 19.20;
collocated store (4) 9.15, 0.00, 0.52, 9.60; scratch (2 register files, two clock
pins each) 9.15, 0.01, 0.26, 3.60. The macros take 92% of the total. Their Liberty
models charge 1.345 pJ on each edge of each clock pin whatever the chip enable,
and every macro clock runs at one edge per cycle: none is gated.

How busy the macros and gates are
---------------------------------

Workload on the RTL, 166,976 ``clk`` edges at 850 MHz (170,978 at 1 GHz):

.. list-table::
   :header-rows: 1

   * - Macros
     - Reads per macro, 850 MHz
     - Writes per macro, 850 MHz
     - Idle, 850 MHz
     - Idle, 1 GHz
   * - microcode, ``u_seq/u_ucode0`` and ``u_ucode1``
     - 54,013
     - 396 and 0
     - 67.4% and 67.7%
     - 68.4% and 68.6%
   * - above-row store, 4 banks of MV and mode macros
     - 1,775 to 1,936
     - 1,472
     - 98.0%
     - 98.0 to 98.1%
   * - collocated store, 2 halves of MV and mode macros
     - 1,876 and 2,256
     - 2,560 and 3,072
     - 97.3% and 96.8%
     - 97.4% and 96.9%
   * - scratch, ``u_lo`` and ``u_hi``
     - 12,858
     - 1,760 (never with a read)
     - 91.2%
     - 91.5%

The microcode's second bank is read on every fetch but never written: the
workload's programs all sit in bank 0, and the sequencer enables both banks and
picks one late.

All 186 clock gates of the 850 MHz netlist (189 in the grade) are on ``clk``. Apart
from the ``clk_lite`` divider (open 50.0%), the busiest are the microcode capture
gates (32.4%), the sequencer's buffer gates (26.3% and 18.2%) and the list unit's
issue gate (15.2%, 861 flops); the configuration copy's gate opens 6 times, and 49
gates (above-left and left-column entries 16 and up, 3,822 flops) never open. Of
20,050 flops, 17,920 (89.4%) sit behind a gate, and every one of those gates is
open less than half the time; 1,566 (7.8%) sit straight on ``clk`` and 564 (2.8%)
on ``clk_lite``. The grade: 18,019 (89.7%) gated, all behind gates open less than
half the time, 1,500 on ``clk`` and 564 on ``clk_lite``. The ungated ``clk`` flops are
mostly the gather's issue registers (350), neighbour-store registers (243), the
AXI write buffer (192) and the record registers of the sequencer (168); they take
1.64 mW, against 0.84 mW for the 17,920 gated ones.

What would recover power
------------------------

Every figure here is an estimate from the tables above, at TT on the workload,
as the power check counts it:

.. list-table::
   :header-rows: 1

   * - Change
     - 850 MHz (mW)
     - 1 GHz (mW)
   * - A clock gate in front of each macro, enabled by its chip enable (the
       register files' read and write clocks by their own enables): the clock-pin
       power follows the access rate, 41.17 to about 2.52 mW
     - -38.7 (to about 50.0)
     - -45.5 (to about 58.8)
   * - Of that, the microcode alone; enabling only the addressed bank would take
       ``u_ucode1`` (read on 32.3% of edges, never addressed by the workload)
       to nothing
     - -3.1, then -0.7 more
     - -3.7, then -0.9 more
   * - Clock gates on the 1,566 ungated ``clk`` flops (1.05 uW each against
       0.05 uW for a gated flop)
     - up to -1.5
     - up to -1.7
   * - Fewer hold cells
     - under -0.02
     - under -0.02

Gating the macro clocks is the one change worth making: it halves the total. It
adds 16 to 18 gates, moves each macro's clock pin behind a gate (insertion and
skew change), and puts the chip enables on gate-enable paths that must settle
before the rising edge. The limits' ``macro_mw`` (38.4 mW at 850 MHz) stays, since
the check adds it whatever the activity; it would then be the largest item, and
only characterized SRAM views could replace it. The hold cells cost area (141.8
um2), not power.

Hold cells of the 850 MHz layouts by class
------------------------------------------

The frozen layout and the metal ECO layout have the same 2,171 hold cells (the
ECO stages added none). ``make hold-cells`` on the metal ECO layout (SS, default
activity for the power column, as in r13; the last column is the power on the
workload at TT; 141.79 um2 and 13.2 uW in all):

.. code-block:: none

   class                                      cells  area um2   power uW  endpoints workload uW
   scan-in (SI)                                  81      4.74      10.69         76        0.18
     same clock leaf                              1      0.06       0.00                   0.01
     same clock gate, other leaf                 25      1.46       2.43                   0.12
     other clock gate                            50      2.93       8.13                   0.05
     launched by no flop                          5      0.29       0.13                   0.00
   functional D                                1155     73.44     132.32        739        3.56
     same clock leaf                             66      3.91      17.53                   0.10
     same clock gate, other leaf                 13      0.82       4.24                   0.07
     other clock gate                           609     36.92      94.00                   0.94
     launched by no flop                        467     31.80      16.54                   2.45
   SRAM macro pins                              798     55.11     608.31        483        8.55
   other                                         57      3.38      13.20        229        0.75
   several classes                               80      5.12      15.20          0        0.18

Where they sit (cells, capture group or macro pin, launch group):

.. code-block:: none

   SRAM macro pins
       358  microcode wd_in from u_lite/staging[]
       191  scratch wdata_in from u_mem/u_scratch/wdata_q[]
       115  microcode wd_in from u_lite/piece3[]
        54  above-row store addr_in from u_mem/u_gather/above_rd_addr[]
   functional D
       308  u_axi/mp_rbeat_data[] from no flop (m_axi_rdata)
       206  u_seq/cfg[] from u_lite/reg_dist[]
       136  u_rec/beat_data[] from no flop (ed_data)

``make hold-paths`` times the worst hold path into each endpoint of these groups
(metal ECO, FF; medians over the group, ps; "no cells" is the slack less the hold
cells' delay):

.. code-block:: none

   group                   ends  with  launch capture   hold   data  cells  slack no cells no cells
                                cells  clk ps  clk ps     ps     ps     ps     ps       ps    worst
   microcode write data     256   254   176.1   207.4   55.0   53.6   88.1   55.2    -31.8    -40.9
   scratch write data        96    94   172.1   221.5   55.0   65.3   86.9   46.9    -34.0    -53.4
   above-row address         64    52   169.3   208.0   55.0  107.5   33.1   47.0     16.1     -8.3
   m_axi_rdata register      96    94   175.0   205.2    3.2   15.7   71.5   49.8    -22.6    -30.5
   configuration copy       346    78   173.9   202.3    2.3   53.6    0.0   33.8     31.8     18.4
   ed_data register          64    64   175.0   195.7    7.4   33.9   36.0   35.6     -2.0     -8.5

Causes:

* SRAM macro pins (798 cells, 55.1 um2). The abstract SRAM models give every data,
  address and enable pin a hold time of 50 ps, which the SDC's 10% derate for their
  typical-only views makes 55 ps, while a flop's hold time is a few ps. The data
  reaches the pins straight from a register (53.6 ps at FF for the microcode, 65.3
  for the scratch), and the macros' clock pins arrive 30 to 50 ps after the
  launching registers. The microcode's write data (473 cells) comes from the
  AXI4-Lite staging registers on ``clk_lite``, whose leaves arrive 31 ps before the
  macros' clock; the scratch's write data (191) from its own ``wdata_q``, 49 ps
  earlier. About three hold cells a bit make up the 32 to 53 ps.
* Launched by no flop (467). The input ports' minimum delay is 0 from the
  registers' mean clock arrival, and the capture registers of ``m_axi_rdata`` (308
  cells) and ``ed_data`` (136) sit on leaves about 30 ps later than that mean at
  FF, behind a port buffer of 16 to 34 ps. The budget assumes a zero
  clock-to-output at the far end, which is pessimistic but is the interface's rule.
* Another clock gate (609), most at the configuration copy ``u_seq/cfg`` (206
  cells), launched on ``clk_lite`` (leaves at 173.9 ps at FF) and captured behind the
  copy's gate (202.3 ps). The final extraction leaves every one of its 346
  endpoints at least 18.4 ps of hold slack at FF without the cells (59.5 at SS).
  The cells were most likely added by the clock-tree stage's repair on placement
  estimates, and the later repairs only add cells; this was not traced stage by
  stage.
* Scan-in (81) and other classes (137) are small and spread over many groups.

The grade for comparison (same scripts): its hold cells at ``u_seq/cfg`` (918 by r13's
count; 332 of the 346 endpoints have cells on their worst path) likewise leave every endpoint at least
5.8 ps at FF and 36.6 ps at SS without them. Its microcode write data, with the SRAM
clocks aimed ahead of the registers, takes 98 cells, and those are needed (worst
-10.1 ps at FF without them), as are its scratch write data's (-47.1 ps).

Not done here: the power check's figures are at TT only and rest on the SRAMs'
typical views and the limits' ``macro_mw``; no change above was tried on a
layout, and the savings are estimates; the hold paths are each endpoint's worst
path alone.
