Integration notes
=================

These notes are for the SoC team that places Eglantine-MVP in a decode core.
Port behaviour, formats and registers are in ``interface.rst``; the plan and
its budgets are in ``plan.rst``. The block handed over is revision B0 of
release 1.4: the function of the metal ECO layout of release 1.1 (the range
check on collocated MVs and HEVC's same-CU partner rules, see The ECO and
Release 1.1 below) with the AVC repairs of release 1.4, laid out anew in the
same outline with a pool of spare gates. The 1 GHz grade and the low-power
revision take the same slot (Release 1.4 below gives what differs).

Pins
----

Pins are placed by ``flow/pins.tcl`` on the die edge, bus bits in ascending
order, evenly over the parts of each edge that no macro covers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - south-west corner
     - ``clk``, 1 to 3 um from the west end of the south edge
   * - west, south to north
     - ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``lite_phase``, then ``s_axil_aw*``, ``s_axil_w*``,
       ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``, then ``ed_valid``,
       ``ed_ready``, ``ed_data[63:0]``
   * - east, southern two thirds, south to north
     - ``mc_valid``, ``mc_ready``, ``mc_data[127:0]``
   * - south, west to east
     - ``m_axi_ar*``, ``m_axi_r*``, ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``

Within a channel, ports come in name order and buses bit by bit from 0.

Clocks
------

``clk`` is the core clock at 850 MHz (1176 ps). Its pin sits at the south-west
corner, and the block's own tree starts there, so the SoC tree must end at the
pin and balance the block's insertion delay against the registers that talk to
its ports. The port budgets assume the mean clock arrival at the block's
registers (``clock_latency_slow.txt`` and ``clock_latency_fast.txt`` of the
hand-off); the latest arrival is the insertion delay that ``make clock-checks``
measures. Both are from revision B0's layout of run r19 with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS / FF (ps)
     - Insertion, SS / FF (ps)
     - Skew at SS (ps)
     - Limit
   * - ``clk``
     - 286.6 / 198.0
     - 313.3 / 214.8
     - 54.2
     - 350 ps insertion, 80 ps skew
   * - ``clk_lite``
     - 289.3 / 199.0
     - 294.3 / 203.5
     - 14.7
     - 420 ps insertion, 80 ps skew

The registers behind the ports lie within 20.4 ps (SS) and 16.6 ps (FF) of the
mean arrival.

The block divides ``clk`` by two for its AXI4-Lite port. ``clk_lite`` is ``clk``
through a clock gate whose enable toggles every cycle, so it is synchronous to
``clk``. The SoC side of the port must run on a 425 MHz clock in phase with it:
``lite_phase`` is high in the ``clk`` cycle that ends with a rising edge of
``clk_lite``. No other clock enters the block, and no signal crosses
asynchronously except the two reset pins.

Port timing
-----------

Each budget is an external delay against the rising edge of the port's clock
at the registers, that is, the edge at the pin plus the insertion delay above.
The stand-alone SDCs of the hand-off (``make handoff``) state them against the
clock pins: input delays there include the insertion delay and output delays
have it taken off, the SS figure for setup and the FF figure for hold. The
minimum delay of every port is 0. What is left for the block is the period
less the external delay and the 35 ps setup uncertainty. In shift mode every
port has 2000 ps of the 5000 ps period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max (ps)
     - Left for the block (ps)
   * - ``ed_valid``, ``ed_data``, ``ed_ready``
     - ``clk``
     - 470
     - 671
   * - ``mc_ready``, ``mc_valid``, ``mc_data``
     - ``clk``
     - 530
     - 611
   * - ``m_axi_*``
     - ``clk``
     - 600
     - 541
   * - ``s_axil_*``
     - ``clk_lite``
     - 1175
     - 1142
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``lite_phase``
     - ``clk``
     - 470 (40% of the period)
     - 671
   * - ``rst_n``, ``lite_rst_n``
     - none
     - 470 to the first synchronizer stage
     - 

Inputs are timed with a BUFx4 driver and outputs with a 5 fF load. The five
AXI4-Lite handshake outputs have a whole ``clk_lite`` period from the ``clk``
register that gates them (a two-cycle path on ``clk``, held by an assertion in
``mvp_clock_reset``).

Reset sequence
--------------

1. Hold ``rst_n`` and ``lite_rst_n`` low together for at least eight ``clk``
   cycles with ``clk`` running. This is the power-on reset. The AXI4-Lite
   handshake outputs are low from the fourth ``clk`` edge.
2. Release both, in either order or together. ``clk_lite`` starts, and the
   AXI4-Lite port accepts accesses once its stretched reset has run (about
   ten ``clk`` cycles).
3. Load the microcode (four 32-bit pieces per word, in order), write the
   configuration and distance registers, then write ``CTRL.run`` = 1.

Either reset alone may be applied at any time afterwards, held low for at least
four ``clk`` cycles: ``rst_n`` stops the core and drains the AXI4 manager,
``lite_rst_n`` resets the registers while the core goes on.

Records and memory
------------------

The entropy decoder sends a CTU record before the first PU of each CTU or
superblock, and an End record after its last PU, with the write-back and
outer-row flags and slot numbers that the programs use (``ucode/README.rst``).
The memory that the AXI4 manager reads and writes is laid out by software:

.. list-table::
   :header-rows: 1

   * - Area
     - Base register
     - Slot size
   * - collocated blocks, 256 entries of 16 bytes
     - ``COL_BASE``
     - 4096 bytes
   * - write-back of compressed MVs, 64 entries
     - ``WB_BASE``
     - 1024 bytes
   * - AV1 outer rows, 32 entries
     - ``ROW_BASE``
     - 512 bytes

Scan
----

Every flip-flop is a scan flop on one of eight chains, stitched after the clock
tree in tree order. ``scan_en`` = 1 shifts all chains, and shift runs at 200
MHz at most (the ``shift`` mode). The scan flops have only an inverted output,
so a bit inverts at every stage; ``make scan-flush`` shifts a pattern through
each chain and counts the inversions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - In, out
   * - 0 and 1
     - 2507
     - ``scan_in[i]``, ``scan_out[i]``
   * - 2 to 7
     - 2506
     - ``scan_in[i]``, ``scan_out[i]``

``make handoff`` writes the chains' order and ends to
``mvp_top_scan_chains.txt``. No chain ends on a reset synchronizer's first
stage. Clock gates take ``scan_en`` as their test enable.

Power
-----

VDD and VSS come in on the M9 straps of the block's grid, which are meant to
sit under the SoC's bumps: VDD and VSS bumps each on a 40 um pitch, one 16 um
pad a bump (``signoff/mvp.power.toml``). Signals use M1 to M7 only. The static
IR-drop budget of 3% per rail is the block's whole share. The sign-off runs
take the requirements' macro powers (3.0 mW for each 256x128 and 256x64 macro,
1.8 mW for each 256x32 and 128x64 macro, each read every cycle) and the
workload's activity. Run r19 gives revision B0 89.3 mW on the workload at TT
(81.7 mW of it in the macros, an estimate) and a static drop of 1.78% on VDD
and 1.69% on VSS, both worst at the scratch register file.

Macros
------

The block holds 16 SRAM macros of the kit's abstract memories: two
``fakeram_256x128`` (microcode), eight ``fakeram_256x64`` and
``fakeram7_256x32`` pairs for the above-row store (four pairs) and the
collocated store (two pairs), and two ``fakeregfile_128x64`` (scratch). Their
Liberty has a typical view only, so their timing takes a 10% derate either way
and every figure that rests on them (read paths, power, IR drop) is an
estimate. They have no layout of their own in the GDS: the SoC's memory
compiler views replace them.

Throughput
----------

The requirement (at most 40 cycles per PU at 8 lanes) is counted on the
sign-off bench's ``+test=workload`` run: a CTU row of 64x64 CTUs of 8x8 PUs,
half of them AMVP, with records always offered and results always accepted,
and the CTU records' write-back, swap and fill counted in. The same run
measures each program on a stream of 256 PUs of 8x8 partitions. Run r19, with
the program image of release 1.4:

.. list-table::
   :header-rows: 1

   * - Cycles per PU
     - Revision B0
     - 1 GHz grade
     - Low-power revision
   * - workload, half AMVP (the counted row)
     - 36.82
     - 37.04
     - 36.82
   * - workload, merge PUs only
     - 27.16
     - 28.11
     - 27.16
   * - HEVC merge / AMVP
     - 26.33 / 43.02
     - 27.69 / 44.82
     - 26.33 / 43.02
   * - AVC spatial (median) / temporal direct
     - 56.96 / 59.27
     - 57.40 / 59.96
     - 56.96 / 59.27
   * - AV1
     - 66.11
     - 67.48
     - 66.11

The AVC figures include one write-back of compressed MVs per macroblock. The
grade's ``SCALE`` takes one cycle more, which the programs that chain several
scalings (HEVC AMVP and AV1) feel most. The bench's random traffic depends on
the order in which its processes draw, so the two simulators, and benches that
differ elsewhere, give figures up to about 3% apart.

Deviations from the standards
-----------------------------

These are limits of the programs and operations, listed in ``plan.rst``:

* HEVC's combined bi-predictive merge candidates are not built.
* Inside a CTU, availability follows z-order. With the release 1.1 programs
  the second PU of an HEVC split gets its partner's A1 or B1 in AMVP and drops
  B1 in merge, as H.265 asks. The programs of release 1.0 keep the old
  behaviour: AMVP misses A1 of the second PU of a vertical split and B1 of the
  second PU of 2NxnU and 2NxnD, and merge keeps B1 of the second PU of 2NxN.
* AV1's PARTITION_VERT_A: the bottom-left square reads B0 in the later right
  half as available, and the right half's A1 reads the upper square to its
  left instead of the lower one. Blocks 1 and 3 of PARTITION_HORZ_4 read their
  B1 as unavailable. The record does not carry the partition type that would
  tell these cases apart.
* AVC's 16x8 and 8x16 directional predictions are not built, only the median.
* AV1: outer rows are kept only for the superblock row above, outer columns
  not at all, the temporal motion projection is not built, and every spatial
  candidate starts with weight 2.

The ECO
-------

After sign-off the block gained a range check on collocated MVs: a collocated
unit with a used MV component outside -16384 to 16384 reads as unavailable
(``interface.rst``, Collocated range check). It changes no port, pin, outline,
clock tree or cycle count. HEVC merge and AMVP fall back to the centre unit
when the bottom-right one fails, and AVC temporal direct gives zero MVs, as for
an intra collocated block. A conforming AVC stream never fails the check.

Release 1.1
-----------

Release 1.1 is what would be taped out. Its base layers hold a pool of spare
gates, and its metal layers carry one fix made on them.

The spare pool has 62 clusters of 22 gates (1,386 gates) (inverters, buffers, a hold buffer,
NAND2, NAND3, NOR2, AO21, AO22, AOI22, OAI22, OR2 and XOR2 in RVT, and the
common ones again in SLVT), on a grid of 29.4 um and at half that pitch over
the control logic, with every input tied. It holds no flops. No standard cell
is more than 22 um from a cluster, and the pool changes no function, timing,
port, pin or clock of the ECO layout (``plan.rst``, Spare pool).

The fix adds HEVC's same-CU partner rules as three position codes, ``A1P``,
``B1M`` and ``B1P`` (``interface.rst``, Same-CU partner rules), resolved in the
gather's issue registers. It changes no port, pin, cell, clock or cycle count.
Its effect on each program:

.. list-table::
   :header-rows: 1

   * - Program
     - Change
   * - HEVC merge
     - B1 of the second PU of 2NxN, 2NxnU and 2NxnD is dropped (code ``B1M``)
   * - HEVC AMVP
     - A1 of the second PU of Nx2N, nLx2N and nRx2N and B1 of the second PU of
       2NxnU and 2NxnD come from the first PU (``A1P``, ``B1P``)
   * - AV1
     - the later blocks of PARTITION_VERT and PARTITION_VERT_4 take the block
       to their left as A1 (``A1P``)
   * - AVC spatial and temporal
     - none

The fix needed the release 1.1 program image (``make metal-src`` at commit
b15d652), whose entries were those of release 1.0. Release 1.4 replaces that
image.

Release 1.2: the 1 GHz grade
----------------------------

The 1 GHz grade ``mvp_fast`` takes the same slot as the 850 MHz layout: the
same outline, ports, pin placement and pin order, the same SRAMs, and the same
behaviour at every port, cycle by cycle, with ``clk`` at 1 GHz and
``clk_lite`` at 500 MHz and the same external delays. ``SCALE`` takes 6 +
max(k, 1) cycles, which the scoreboard holds, so the programs that chain
several scalings (HEVC AMVP, AV1) take a few cycles more per PU; at 1 GHz every
program is still faster in time than at 850 MHz. The grade carries a spare
pool placed anew on its own cells. ``make fast-handoff`` (and ``make
handoff``) write its views into ``build/handoff_fast``, with the same files as
revision B0's and SDCs at 1 GHz. Release 1.4 lays it out again with the AVC
repairs; its figures are in the table of Release 1.4.

Release 1.3: the low-power revision
-----------------------------------

The low-power revision ``mvp_lp`` takes the same slot as the 850 MHz layout
and the grade: the same outline, ports, pin placement and pin order, the same
SRAMs, and the same behaviour at every port, cycle by cycle, at 850 MHz, with
the same SDCs. Inside, every macro clock pin sits behind a clock gate of its
own, enabled by the macro's chip enable (or ``wen`` and ``ren`` for the
scratch register files), the microcode's second bank is read only when
addressed or while a branch resolves, and 1,008 more flops sit behind 20
register gates. In shift every gate is open. The macros see clock edges only
in the cycles that access them, so a memory compiler's views that charge power
on every edge see far fewer. The requirements' IR assumption (each macro read
every cycle) is kept for the drop analysis. ``make lp-handoff`` (and ``make
handoff``) write the revision's views into ``build/handoff_lp``. Release 1.4
lays it out again with the AVC repairs; its figures are in the table of
Release 1.4.

Release 1.4: the AVC repairs and revision B0
--------------------------------------------

Release 1.4 changes two results of the AVC programs, both towards H.264:

* ``MEDIAN`` gives a neighbour that does not use the list a zero MV
  (8.4.1.3.2). Before, a neighbour that used only the other list gave the MV
  left in its stored unit's unused field, in AVC median prediction and spatial
  direct alike.
* Spatial direct takes the prediction of every direct PU of a macroblock from
  the macroblock's neighbours A, B, C and D as they were before its first
  partition was stored (8.4.1.2.2). Before, a direct 8x8 block took its own
  8x8 neighbours.

The first mend is in the RTL, so the 850 MHz block is laid out anew as
revision B0 in the same outline, pins and pin order, and the grade and the
low-power revision are laid out again. The second is in the programs, and the
record convention does not change: B_Skip, B_Direct_16x16 and each direct 8x8
block are still merge PUs. The HEVC program is faster with the same results,
and the AVC temporal and AV1 programs are unchanged.

Software loads the program image of release 1.4, which ``make handoff`` puts
beside each layout's views (``mvp_programs.hex``, with the entry addresses in
``mvp_programs.svh``): ``UC_HEVC`` 0, ``UC_AVC_SPATIAL`` 67,
``UC_AVC_TEMPORAL`` 104 and ``UC_AV1`` 142.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B0
     - 1 GHz grade
     - Low-power revision
   * - ``clk``, ``clk_lite``
     - 850 MHz, 425 MHz
     - 1 GHz, 500 MHz
     - 850 MHz, 425 MHz
   * - ``SCALE`` latency
     - 5 + max(k, 1) cycles
     - 6 + max(k, 1) cycles
     - 5 + max(k, 1) cycles
   * - cycles per PU, counted row
     - 36.82
     - 37.04
     - 36.82
   * - power on the workload at TT
     - 89.3 mW
     - 104.8 mW
     - 48.9 mW (2.10 mW of it on the macros' clock pins)
   * - static IR drop, VDD / VSS
     - 1.78% / 1.69%
     - 2.08% / 1.99%
     - 1.50% / 1.24%
   * - mean clock arrival, ``clk`` at SS / FF
     - 286.6 / 198.0 ps
     - 285.4 / 193.5 ps
     - 284.2 / 192.0 ps
   * - hold cells
     - 1,728
     - 1,951
     - 3,276

Release 1.4 is commit c0c3005: its release run (r19) signed off the three
layouts, and ``make handoff`` built their views. Release 1.5 (commit 666ee8f,
run r20) corrects two assertions of the RTL and signed off the same layouts
again, whose DEFs and netlists are unchanged.

Hand-off views
--------------

``make handoff`` writes them into ``build/handoff`` from revision B0's layout,
and those of the grade and the low-power revision beside them:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mvp_top.gds``
     - layout, SRAMs as empty cells
   * - ``mvp_top.v``
     - scan-inserted netlist of the routed layout
   * - ``mvp_top.lef``
     - abstract
   * - ``mvp_top_slow.lib``, ``mvp_top_fast.lib``
     - timing models at SS and FF, each written in a session of its own
   * - ``mvp_top_slow.spef``, ``mvp_top_fast.spef``
     - extracted parasitics
   * - ``mvp_top_func.sdc``, ``mvp_top_shift.sdc``
     - stand-alone constraints by mode, budgets against the clock pins
   * - ``clock_latency_slow.txt``, ``clock_latency_fast.txt``
     - the insertion delays that the SDCs assume
   * - ``mvp_top_pins.txt``
     - pin order: name, direction, edge, layer and position
   * - ``mvp_top_scan_chains.txt``
     - chains, lengths and their scan ports
   * - ``mvp_programs.hex``, ``mvp_programs.svh``
     - the program image and its entry addresses

The run records of every layout, from the frozen design to revision B0, are in
``runs/``.

Open items
----------

The SRAM figures are estimates on typical-only abstract views. Anything else
that is open is listed in ``signoff/pending`` and in the README.
