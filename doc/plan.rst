Eglantine-MVP implementation plan
=================================

Eglantine-MVP is the motion vector predictor of one decode core in the
multi-format video decoder. There is one instance per decode core and two cores
per SoC, and each core decodes a tile column up to 4096 pixels wide. For every
prediction unit (PU) the entropy decoder sends a syntax record. A microprogram
builds the candidate list from the spatial and temporal neighbours, prunes it,
selects the predictor, adds the decoded MV difference and sends the final MVs to
motion compensation. Programs for HEVC (merge and AMVP), AVC (median, spatial
and temporal direct) and the AV1 reference stack are loaded over AXI4-Lite.

The block is built flat in ASAP7 at 850 MHz, with about 85,000 standard cells
and 16 SRAM macros. Ports, registers, formats and the exact function are in
``interface.rst``. This document explains how the block is built and why, and
derives its sizes and margins.

Data flow
---------

Records enter on the west edge through a skid buffer into a FIFO of four
records. The sequencer reads 128-bit microwords from two microcode macros. Each
word carries up to three vector operations, one for each of three units, and a
control field. The units read and write four vector registers ``V0`` to ``V3``
of ``LANES`` candidate lanes, 96 bits each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slot
     - Function
     - Latency
   * - record input
     - 
     - ``ed_`` skid buffer, 4-record FIFO
     - 
   * - sequencer
     - control
     - fetch, decode, scoreboard, branch, record copy
     - 
   * - memory unit
     - A
     - gather from 12 banks and the flop stores into lanes, neighbour write-back,
       collocated fill and swap, scratch
     - 4 (gather)
   * - arithmetic unit
     - B
     - temporal and spatial scaling with the reciprocal table, MVD add
     - 5 + max(k, 1), 1
   * - list unit
     - C
     - pairwise prune with compaction, sort by weight, median, fill, select,
       concatenate, send
     - 2, 1
   * - output
     - 
     - 4-entry result FIFO, ``mc_`` output register
     - 
   * - AXI4 manager
     - 
     - collocated fills, write-back of compressed MVs, AV1 outer rows
     - 
   * - AXI4-Lite
     - 
     - registers and microcode load, on ``clk_lite``
     - 

A typical HEVC merge PU runs like this: ``RECV`` takes the record, two
``GATHER`` operations fill eight lanes with A1, B1, B0, A0, B2, the collocated
bottom-right and centre entries, ``SCALE`` scales the temporal lane to
reference 0, ``PRUNE`` removes duplicates among HEVC's five pairs and compacts,
``FILLZ`` adds zero candidates, ``SELECT`` picks ``merge_idx``, ``SEND`` sends
the result and ``STORE`` writes it back into the neighbour stores. Independent
operations of successive PUs overlap, because the scoreboard only holds back a
word whose resources or registers are still busy.

Sequencer and branch timing
---------------------------

The sequencer has three stages. In the read stage the microcode macro returns
the word addressed at the previous edge, and the word is captured in a register
beside the macro. In the decode stage the word is checked against the
scoreboard, its operands are read from the vector registers, and, if it issues,
every slot goes to its unit together with a copy of the record fields. The
compare stage exists for ``BRANCH`` only: the compare operands, captured at the
end of decode, go through the lane comparators, and the next-address multiplexer
drives the microcode address pins.

A taken branch therefore costs three cycles from its issue to the issue of its
target. Fetch goes on behind a branch, but the two words fetched behind it are
squashed if it is taken and no word behind it issues before it resolves. The
path from the compare-operand register through the comparator and the
next-address multiplexer to the macro address pins is the sequencer's critical
path, budgeted at 750 ps. This is why both microcode macros sit beside the list
unit, whose comparators the branch shares.

Scoreboard
~~~~~~~~~~

The scoreboard has a busy bit for each unit, busy bits for the memories that
long operations hold (the idle collocated half during a fill, scratch during a
memory-port transfer), a write-back bit for the neighbour stores, and a pending
bit for each vector register. All of a word's resources are checked in
parallel, and the word issues whole or waits. Pending bits are set at issue for
every destination and cleared by the write-back, and a word waits while any of
its sources or destinations is pending. Checking destinations matters because
completion is out of order: a ``SCALE`` into ``V1`` followed by a one-cycle
``MVDADD`` into ``V1`` would otherwise end with the older value.

Neighbour stores
----------------

The gather reads five kinds of store:

* the above row, one unit for each of the 1024 columns of a 4096-pixel tile,
  in four banks of a 256x64 macro (MV pairs) and a 256x32 macro (reference
  and mode fields);
* the left column of the current CTU, 32 units of flip-flops, enough for AV1's
  128x128 superblocks;
* the above-left store of 64 units in flip-flops, indexed by ``x - y``;
* the collocated store, two halves of a 256x64 and a 256x32 macro;
* candidate scratch, two 128x64 register files used side by side.

Column ``c`` of the above row lives in bank ``(c + c div 4) mod 4``. A plain
``c mod 4`` map puts B2 (``x - 1``) and B1 (``x + 3``) of a 16x16 PU in the same
bank, and AVC's B (``x``) and C (``x + 4``) too. With the skew, each group of
four columns rotates by one bank, so that the columns that one ``GATHER`` needs
come from different banks. For example, at ``x = 8`` the columns 8, 10, 12 and
14 of an AV1 row scan fall in banks 2, 0, 3 and 1.

The above-left store keeps HEVC's B2 and AVC's D. Take a 16x16 quad of 8x8 PUs
a, b, c and d. When d is predicted, its above-left unit is a's unit (1, 1), but
b has overwritten left-column row 1 and c has overwritten above-row column 1.
Every PU therefore also writes its bottom row and right column into the
above-left store along the diagonals ``x - y`` that they cross, and the unit at
``(x - 1, y - 1)`` is always the last one written on diagonal ``x - y``.
At the start of each CTU, ``SEED`` fills the diagonals of the CTU's top and left
edges from the above row and the left column. The corner diagonal is special:
above-row column ``X0 - 1`` has already been overwritten by the CTU to the left.
``SEED`` therefore saves above-row column ``X0 + S - 1`` in a corner register
before the CTU overwrites it, and the next CTU seeds its corner from that.

Availability follows positions, not flags. Inside the CTU a unit is available
when its z-order index is below that of the PU. For the second PU of a vertical
split (HEVC Nx2N and the asymmetric modes) the left partner's A1 is decoded but
has a higher z-order index, so it reads as unavailable. HEVC's merge list
excludes that candidate anyway, but its AMVP list does not. Merge must also
drop the B1 of the second PU of 2NxN, which z-order gives as available, and
AMVP must keep the B1 of the second PU of 2NxnU and 2NxnD, which z-order gives
as unavailable. Both are known deviations of the frozen and range-check builds, and
the metal ECO build corrects them (Spare cells and the metal-only ECO).

The collocated store holds the compressed MVs of the collocated picture, one
entry for each 16x16 block, for a window of 512 pixels by one CTU row. The
memory port fills the idle half while the gather reads the other, and
``COLSWAP`` exchanges them by flipping the half-select register, so no data is
copied. A swap waits until the fill has written its last beat.

Scratch holds the compressed MVs that the current CTU writes back (entries 0 to
63), and AV1's outer rows -3 and -5 at 8x8 granularity: those of the superblock
row above (64 to 95, loaded at superblock start) and those of the current
superblock for the row below (96 to 127, saved at its end). Outer rows inside a
superblock and AV1's outer columns are not kept, so those positions read as
unavailable.

Memory port
-----------

The AXI4 manager moves whole blocks in 16-beat bursts of 128 bits: 256 beats
for a collocated fill, 64 for a write-back, 32 for an outer-row load or save.
It keeps one read and one write burst outstanding. A core reset alone must not
leave the interconnect with a half-finished burst, so the manager drains: it
stops issuing addresses, sends the W beats that it owes with ``WSTRB`` = 0 up to
``WLAST``, and accepts and discards the R and B responses still owed. Its
transaction state is reset only by the power-on reset.

Clocks and resets
-----------------

``clk_lite`` is made by an ICGx1 cell whose enable toggles every core cycle, so
it is synchronous to ``clk`` and every path between the two clocks is a
single-cycle timed path. No synchronizer is needed between them and no
multicycle path is used. In shift mode ``scan_en`` opens every clock gate, the
divider's too, so all flops shift on ``clk``.

Both reset pins are synchronized on ``clk``. The divider is held only while
both resets are asserted, which is the power-on reset. A reset of one domain
alone leaves ``clk_lite`` running. The AXI4-Lite reset is stretched to at least
four ``clk_lite`` cycles after the divider starts, and until it ends
``lite_live`` holds the five AXI4-Lite handshake outputs low. Every control
that crosses from the AXI4-Lite side into the core is held at its reset value
while that reset lasts, so the core can start only on a ``CTRL.run`` write made
after it.

The core never reads AXI4-Lite registers while it runs. The start command
copies the configuration into core registers, so an AXI4-Lite reset alone cannot
change the base addresses or distances under a running program.

Every flip-flop has a synchronous reset or none, because ASAP7's scan flops
have no asynchronous reset. The handshake registers at each port take their
reset from the synchronizer's output, and the rest of the domain one register
later, so the readies fall one cycle before the domain enters reset. A record
offered at the first three edges after the reset pin falls is in flight: the
synchronizer and the handshake register leave it open whether it was taken.
The handshake reset is not tapped from the synchronizer's first stage, because
a synchronizer stage must feed nothing but the next one.

Throughput
----------

The target is at most 40 cycles per PU, averaged over a CTU of small partitions
with 8-candidate lists, at ``LANES`` = 8. Every PU, merge or AMVP, is gathered
into the same 8 lanes, so the workload counts a CTU row of 8x8 PUs with half of
them AMVP, as an HEVC decoder sends them. A merge PU needs about a dozen
issuing words. The longest dependent chain is the
gather, scaling, prune, fill, select and send, at the latencies of
``interface.rst``, plus the ``STORE`` that the next PU's gather waits for, and
the branches on the record type. The programs overlap the next PU's ``RECV``
with the tail of the current one. The testbench's workload run measures the
figures, which are recorded in ``runs/`` and given in ``integration.rst``
(Throughput).

Size
----

The requirements estimate about 50,000 standard cells, and the plan's own
estimate at ``LANES`` = 8 was about 56,000: gather and lane registers 12k,
vector registers with their selection 10k, prune 9k, scaling 5k, sequencer and
scoreboard 5k, memory port 5k, left column and above-left store 5k, the rest
5k. The frozen RTL synthesizes to 84,812 cells as the sign-off command counts
them (run r05, RTL of commit 8dbe52b), 84,298 of them logic cells. By unit, the
project's count of standard cells in the same netlist (``make count-cells``)
gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Planned
   * - ``u_vrf`` vector registers, with the gather crossbar merged in
     - 27,727
     - 3,072
     - 10k
   * - ``u_mem`` gather, neighbour and collocated stores, scratch
     - 22,944
     - 9,368
     - 22k
   * - ``u_list`` prune, sort, select, concatenate, fill
     - 9,688
     - 2,615
     - 9k
   * - ``u_arith`` scaling and MVD add
     - 7,156
     - 1,249
     - 5k
   * - ``u_seq`` sequencer and scoreboard
     - 5,290
     - 1,324
     - 5k
   * - top-level glue, AXI4-Lite, AXI4, output, record input, resets
     - 10,225
     - 2,316
     - 5k
   * - total
     - 83,030
     - 19,944
     - 56k

The count is 1.7 times the requirements' estimate, and most of the excess lies
where the plan fixed the structure. The four vector registers of eight lanes
have five write ports and six read ports, and synthesis folds the gather's
crossbar into their write selection, so ``u_vrf`` is 2.8 times its estimate.
The left column and the above-left store are 96 units of flip-flops (7,500
flops), which is most of ``u_mem``'s flops. Six lanes would save about 10,000
cells but leave the block well above 50,000 and no longer hold an 8-candidate
list in one register, so ``LANES`` stays at 8 (run r01). Scan, the clock tree,
repair and hold cells bring the placed layout to 109,417 cells (run r05).

Timing
------

The period is 1176 ps at SS, 0.63 V, 100 C, with 35 ps of setup uncertainty
and 5% OCV. The fakeram Liberty has only a typical view, so its arcs take a 10%
derate: about 240 ps clock-to-output and 55 ps setup and hold. An SRAM read path
therefore has about 800 ps of logic and wire, and every SRAM output is captured
by a register inside its wrapper, placed next to the macro.

The microcode address is the one SRAM input driven by logic in the same cycle
(the branch), budgeted at 750 ps from the compare-operand register. The
collocated read data goes from its capture register through a short multiplexer
into the lane registers, and keeps 100 ps of setup slack at the frozen layout,
for the range check that the planned ECO inserts there.

Port budgets count from the mean clock arrival at the registers (the
``at_mean_arrival`` helper of the sign-off command), with a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (ps)
     - Left for the block (ps)
   * - ``ed_``
     - ``clk``
     - 470
     - 671
   * - ``mc_``
     - ``clk``
     - 530
     - 611
   * - ``m_axi_``
     - ``clk``
     - 600
     - 541
   * - ``s_axil_``
     - ``clk_lite``
     - 1175
     - 1142
   * - other ports
     - own clock
     - 40% of the period
     - 
   * - every port in shift mode
     - ``clk`` at 5000 ps
     - 2000
     - 

The figures left for the block are the period less the external delay and the
setup uncertainty. Every input goes straight into a register and every output
comes straight from one, so these paths are a port buffer, wire and a flop.

Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, divided by the core area, and starts at 52%. The macros add up to
9,690 um2: two 16.72 x 84 um microcode macros, six 16.72 x 42 um 256x64 macros,
six 8.36 x 42 um 256x32 macros and two 8.36 x 33.6 um register files. With the
planned 8,500 um2 of cells the core is about 35,000 um2, or 229 x 153 um at
1.5:1 with the long side horizontal. The outline is fixed at RTL freeze from
the measured netlist, and the derivation is printed by the floorplan script.

The macros have all their pins on M4 along one vertical edge, so they stand in
R0 or MY, and two macros that share a channel face it from both sides.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band, x from 0 to about 160 um
     - above-row store as four 256x64 and 256x32 pairs, each pair facing its own
       channel, with the gather address logic below it
   * - centre
     - gather crossbar, lane registers, left column, above-left store, vector
       registers
   * - south band, centre
     - collocated store as two pairs beside the AXI4 pins, with the scaling
       unit and the ECO area (local density at most 60%) just north of them
   * - south-east, below the north band
     - microcode macros upright, the west one MY and the east one R0, facing one
       channel of 20 to 25 um with the next-address multiplexer and the capture
       registers; sequencer and list unit west of them, candidate scratch
       beside the list unit
   * - east edge, southern two thirds
     - MVD add, output FIFO and ``mc_`` ports
   * - west edge
     - ``ed_`` input and record FIFO, AXI4-Lite registers, divider, reset
       synchronizers, with ``clk`` at the south-west corner
   * - south edge
     - AXI4 manager and its pins

Macros keep 5 um halos and sit flush with the core edge, so that no short row
beside them lacks taps. The channels between macro rows carry soft placement
blockages, except the microcode channel, which must hold its logic. Pins are
placed by a script, by interface and edge, with bus bits in order.

Clock tree
----------

The clock pin is at the south-west corner, where the SoC tree ends, and the
farthest sinks are about 370 um away. Wire alone on M5 costs about 180 to 240 ps
at SS over that distance, so the tree is built on M5 to M7 with that layer's RC,
and SRAM clock pins hang on the register tree. In LVT the far registers sat nine
or ten buffer stages deep, at 375 ps (run r04), so the clock buffers and the 186
clock gates are SLVT, and the gates take the x2 drive because each one drives a
subtree of its own. That brought insertion to about 300 ps at SS for a few
hundred SLVT cells.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Budget (ps)
   * - pin to root buffer
     - 10
     - 20
   * - trunk, root to core centre
     - 190
     - 120
   * - branch, centre to region
     - 100
     - 70
   * - two cluster levels
     - 60
     - 80
   * - leaf wire and sink
     - 15
     - 20
   * - total
     - 
     - 310 of 350

The divided clock adds the ICG and its own subtree, within 420 ps. Skew stays
within 80 ps over all register and macro clock pins, and the ``clk`` registers
on port paths form one group within 50 ps of their mean at every corner, which
the sign-off port-register window needs. Project scripts measure all three at
the first tree. Hold at the far banks and at the east-edge registers is fixed
after the tree with delay cells.

Power grid
----------

Signals use M1 to M7. M1 and M2 carry followpins, M5 to M7 straps, and M8 and
M9 the top straps, with via stacks down to the macros' M4 supply pins. The
IR-drop analysis adds 3.0 mW for each 256x128 and 256x64 macro and 1.8 mW for
each 256x32 and 128x64 macro, 38.4 mW in all, which is about 2.6 W/mm2 over
the macro rows before any logic. We estimate the logic at about 40 mW, so each
rail carries about 115 mA at 0.7 V (an estimate until the sign-off power run).

The block is fed at the SoC's bumps: VDD and VSS bumps each on a 40 um pitch,
each modelled as the M9 strap segments under a 16 um pad. Over 229 x 153 um that
is about 22 bumps per rail, about 5 mA each. The static drop must stay within
3% of the supply on each rail, 21 mV at 0.7 V, shared out as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mV)
     - Grid that meets it
   * - M9 and M8 spreading from a pad
     - 8
     - 1.8 um straps (the deck allows 2 um at most), each rail every 10 um
       on both layers, so that each pad covers a strap of its own rail
   * - stack from M8 to M5
     - 5
     - M7 0.544 um straps every 20 um over the logic and every 4.32 um over
       each macro, via arrays at every crossing
   * - M5 to the macros' M4 pins and the M2 rails
     - 5
     - M5 and M6 straps every 10.8 um, M5 every 2.16 um over the macros
   * - M1 and M2 followpins
     - 1
     - rails fed every 10.8 um
   * - margin
     - 2
     - 

A 1.8 um M9 strap at 0.4 ohm a square has 0.22 ohm/um, and carrying half a
bump's 5 mA for 10 um costs about 6 mV, so each pad sits over a strap of its own
rail and the M8 straps beneath spread its current both ways. M6 has the same
sheet resistance on a 0.288 um strap, about 1.3 ohm/um, so no macro may feed
its current sideways along M6 to a distant M7 strap. In run r04, with M7 only
every 20 um, a scratch register file between two M7 straps sent its 9 mA
along 6 to 9 um of M6 and dropped 4.7%. M7 straps over every macro and the
denser M8 and M9 brought the worst drop to 1.8% (run r05). The followpin term
is small: a row at 2.6 W/mm2 draws under 1 uA/um, which gives well under 1 mV
between rail taps 10.8 um apart. The figure that counts is sign-off's IR check on
the routed layout, fed at the bumps that ``scripts/bumps.py`` places over the
straps (``signoff/mvp.power.toml``).

Test
----

Every flop is a scan flop (SDFH, which has only QN) after an odb swap that
follows the floorplan. The chains are stitched by location after global
placement into eight chains of equal length, and no chain ends on a
synchronizer's first stage. Once the clock tree is built they are stitched
again in tree order: the flops of one clock gate, or of one ungated leaf, stay
together, each next flop the nearest one. Stitched by location, a chain
changed clock gate every few flops, and a link between two gates shares so
little of the tree that the 5% derates on the rest took its hold margin, so
8,160 hold cells stood in front of scan-in pins (run r05). In tree order 81
do, and the block's hold cells fell from 9,235 to 2,171 (run r06). Clock gates are ICGx1 with SE on ``scan_en``, which
has a buffer tree. In ``func`` mode ``scan_en`` is 0 by case analysis. A project
simulation shifts a pattern through every chain.

ECO readiness
-------------

The planned ECO adds a range check on collocated MVs between the collocated
store and the lane registers. It must add no cycle and keep outline and pins.
We provide for it from the start: the collocated read data is registered at the
macro and passes only a short multiplexer before the lane register, that path
keeps 100 ps of slack at the frozen layout, and the area just north of the
collocated macros stays at 60% density or less. The capture registers and the
hold register are kept in that area by a placement region. The rows beside the
macros' pins are cut by the macro halos, and placed freely these registers
drifted up to 150 um east towards the vector registers, so the check would
have started on long wires. Synthesis folds the gather's AND-OR level into the
vector registers' write selection, so on the layout the path from the ``avail``
bit to a lane register is about eleven cells deep (run r05). ``make
eco-margin`` reports the path group's worst slack and the area's density.

Collocated range check
----------------------

The ECO adds the range check of the interface document to the collocated
store. In the RTL it sits in ``mvp_col_store``, on each half's read data right
after the capture registers of the SRAM wrappers and ahead of the point where
that data fans out to the gather's last stage and to the hold register. It only
clears bit 78 (``avail``) of the half's read data, so both the hold register
(``COL_BR``) and the lane registers see the checked unit. No register is added.

Each half checks four 16-bit components. A component ``v`` is outside the
range exactly when ``v[15] != v[14]`` and ``v[15] | (v[13:0] != 0)``, so the
check is a 15-input OR, an XOR and an AND for each component, then a gate for
each list with its ``use`` bit: 25 gates for each half in the layout, and a
buffer beside each tapped capture register that takes over its far loads (run
r07). The next state changes for these registers only:

* the collocated hold register's bit 78 (``u_col`` ``rd_hold_data[78]``),
* every bit of the gather's lane registers, since a lane with a collocated
  source is taken only when its ``avail`` bit is set.

In the layout the check's cells go on the same nets, between the capture
registers' outputs and their former loads, into the ECO area north of the
collocated macros. The ECO stage starts from the frozen routed database and
changes nothing else: it removes fillers only where the new cells need room,
places those cells with every other cell locked, routes the changed nets, and
repairs timing on the changed paths only. The path from the capture registers
through the check into the lane registers uses the 100 ps kept for it. Its
slack before and after the ECO is in ``runs/``.

Spare cells and the metal-only ECO
----------------------------------

Release 1.1 adds two layouts on top of the range-check ECO. The spare base
puts a pool of spare gates into the ECO's routed database, and this was
release 1.1's tape-out layout. The metal ECO then implements HEVC's same-CU
partner rules (``interface.rst``, Same-CU partner rules) on those spares,
changing only wires and vias on M1 to M7.

Where the fix goes
~~~~~~~~~~~~~~~~~~

The gather's availability stage runs from the issue registers through the
address decode into the read registers, and on the ECO layout it keeps 92.6 ps
of setup slack at SS and 41.8 ps of hold at FF (``make gather-slack``,
in-session extraction; 103.9 ps and 40.5 ps with the sign-off SPEF of run r08).
A spare in x1 drive costs 50 to 120 ps at SS with the wire to its cluster, so a
fix inside the stage has room for one level at most. The paths into the issue
registers themselves, from the microword and the record copy, keep 301.5 ps
(318.5 ps with the SPEF) and 296.8 ps on the record fields. The partner rules are therefore resolved into the base codes as the
issue registers take the word (``eco/metal/10_rtl.patch``): the address stage
sees codes 0, 2, 3, 5 and 6 and is not changed, and only the twenty code bits'
next state changes. Per lane the logic is ``r ? new : c`` on each of the five
code bits, where ``r`` marks codes 28 to 30 and ``new`` is a function of the
code's two low bits and two flags, ``x AND h_m1`` and ``y AND w_m1``. Each flag
is two AOI22, a NAND2 and a NAND3 on the record fields, and each bit is three
gates deep from the code bits.

Spare pool
~~~~~~~~~~

Every cluster holds the same 22 gates: INVx1 (two), BUFx2, the hold buffer
HB1xp67, NAND2x1, NAND3x1, NOR2x1 (two), AO21x1, AO22x1 (two), AOI22x1,
OAI22x1, OR2x2 and XOR2x1 in RVT, and INVx1, NAND2x1, NOR2x1, AO21x1, AO22x1,
OR2x2 and XOR2x1 in SLVT. A metal-only change cannot swap a threshold, so the
SLVT copies of the gates that short paths use must already stand there. AO22
serves as a multiplexer wherever the select exists in both polarities, which
keeps a bit's choice between its old and new value to one level, and an AO21
whose third input stays on its tie serves as AND2. The pool holds no flops: a
flop with a tied clock pin is an unclocked register in sign-off's constraint
check, and a clocked one would add sinks to the kept clock tree, so a fix that
needs new state is an all-layer ECO.

Clusters stand on a grid of 29.4 um over the core, one in the middle of each of
9 by 6 squares, moved beside a macro where the point falls on one. Over the
control logic the pitch halves: a 14.7 um square gets a cluster of its own when
it holds ten control registers or more (the gather's issue and read registers,
the sequencer's fetch, operand and dispatch registers, and the list unit's
issue and staging control). The gather's first stage alone gets six such
clusters within 20 um of its issue registers. The ECO area north of the
collocated macros gets one cluster of twice the content. Every input is tied:
NAND inputs to TIEHIx1 and all others to TIELOx1, so that an unused input of a
reused NAND or NOR already holds its non-controlling value, with at most twelve
inputs on a tie.

The spare stage (``flow/spare.tcl``) works on the ECO's routed database. It
puts each gate into the run of fillers nearest its cluster's site, removes only
the fillers that the gate covers, locks the gate, routes the tie nets
incrementally and fills the rest of the gaps again. Run r09 gives 62 clusters
(43 on the grid, 18 over control logic, 1 in the ECO area), 1,386 spare gates
and 315 ties (1.33% of the placed cells are spare gates), and no placed
standard cell is more than 21.9 um from a cluster's centre.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The metal stage (``flow/metal.tcl``) starts from the spare base's routed
database. It finds the data pin of each issue register's enable multiplexer
(synthesis built them as AO22 and AO32 gates, and code bit 10 as an OA33 ahead
of an inverter), takes the old data net as the input of the new logic, and
drives the data pin from the logic's output. Each gate goes to the nearest free
spare of its kind, near the multiplexers that it feeds, since the code bits'
long wires from the sequencer end there anyway. Code bit 10's multiplexer
stands beside the sequencer, 150 um east of the others, so its output gate and
a copy of its lane's ``r`` sit there, fed by the code bits where their buffer
chains start, 250 ps before they reach the gather. The stage times the mapped
paths on placement estimates before routing them, moves each reused input from
its tie net to the new net, routes the changed nets incrementally on M2 to M7,
and leaves every cell, filler and master of the spare base as it was. A second
session times the changed paths on extracted wires at both corners and in both
modes and checks the slew on the fix's cells. No cell can change, so timing
rests on where the logic lands, on spare buffers and on the routes alone.

The pool was corrected twice in the spare base before the fix closed in metal
(run r09). On a pool of 16 gates a cluster without AO22, the first two codes
took 61 spares in 12 clusters up to 35 um apart and missed setup by 90.5 ps at
SS before routing. With AO22, a second inverter and NOR2, and the mapping
anchored at the multiplexers, they met it (+47.0 ps routed). The third code
then needed more multiplexers and OR2 than the clusters near the gather held,
and the pool gained a second AO22 in RVT and OR2 in SLVT. Its sign-off then
found two nets over the 320 ps slew limit at SS: code bit 10 on its way west,
and the horizontal-split flag with six loads, both driven by x1 cells. The
stage now gives a spare BUFx2 to each changed net whose loads see more than
380 ps on placement estimates (about 10% above the extraction), at the centre
of its far loads. A code bit's net stays unbuffered below that, since a buffer
there costs the path more than the slew saves. The final logic uses 79 spares
(two of them buffers) in 15 clusters, and on the flow's extraction it meets
setup by 36.2 ps at SS and hold by 110.5 ps at FF, with 316.8 ps of slew at
worst.

The 1 GHz speed grade
---------------------

The 1 GHz grade ``mvp_fast`` takes the slot of the 850 MHz design in an SoC
whose cores run at 1 GHz: the same outline, ports, pin placement and pin order,
the same 16 SRAMs and eight lanes, and the function of revision B0, with which
it is laid out again. It is a level of its own (``signoff/mvp_fast.toml``), and
the delivered 850 MHz block is revision B0.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz
     - 1 GHz grade
   * - ``clk`` in functional mode
     - 1176 ps
     - 1000 ps
   * - ``clk_lite``
     - 2353 ps
     - 2000 ps
   * - ``clk`` in shift mode
     - 5000 ps
     - 5000 ps
   * - uncertainty, OCV, corners
     - 35 ps setup, 8 ps hold, 5%, SS and FF
     - the same
   * - external delay of ``ed_``, ``mc_``, ``m_axi_``, ``s_axil_``
     - 470, 530, 600 and 1175 ps
     - the same
   * - macro power for IR, 256x128 and 256x64 / 256x32 and 128x64
     - 3.0 / 1.8 mW
     - 3.53 / 2.12 mW
   * - die, starting utilization
     - 47,730 um2, 52%
     - the same
   * - insertion delay, skew, port-register window
     - 350 / 420 ps, 80 ps, 50 ps
     - the same
   * - SLVT share, IR drop, cycles per PU at eight lanes
     - 35%, 3%, 40
     - the same

The external delays are the requirements' figures in picoseconds, since the
SoC's side has not been given anew, so every port path keeps 176 ps less of
the cycle. Macro power scales with the read rate.

Budgets
~~~~~~~

At 1000 ps a register-to-register path keeps about 860 ps after the launch
flop, its setup, 35 ps of uncertainty and the OCV on the clock paths: about 30
RVT cells at SS. An SRAM read keeps about 620 ps for logic and wire after the
macro's derated 240 ps clock-to-output. The branch from the compare-operand
register to the microcode address pins keeps about 640 ps, since the macro's
derated 55 ps of setup and its clock latency come off as well.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay (ps)
     - Left for the block (ps)
   * - ``ed_``
     - ``clk``
     - 470
     - 495
   * - ``mc_``
     - ``clk``
     - 530
     - 435
   * - ``m_axi_``
     - ``clk``
     - 600
     - 365
   * - ``s_axil_``
     - ``clk_lite``
     - 1175
     - 790

On ``m_axi_`` the 365 ps hold a flop's clock-to-output (about 110 ps for an x1
flop at SS) and a buffer, which leaves about 200 um of buffered wire. A port
register that placement leaves beside its logic, up to 200 um from its pin,
therefore misses before any repair, so the grade keeps its port registers in
strips along their pins (see Floorplan of the grade below).

Trial
~~~~~

The release 1.1 RTL, unchanged, placed at 1 GHz in the grade's floorplan (run
r11), missed by 168.9 ps with TNS -3,030 ps on 110 endpoints, every one of them
under 176 ps at 850 MHz as well. The SRAM reads kept over 640 ps. The same RTL
carried on through the tree and routing met setup in the flow (+10.9 ps) and in
sign-off's timing (+12.0 ps at SS, run r12), so the misses at placement were
deep cones and long port wires that the repair after the tree hides at a cost
in buffers. Each RTL change below answers one group of the trial.

.. list-table::
   :header-rows: 1

   * - Trial group (placed, SS)
     - Change
     - Latency
   * - scaling product, 28 cells, -69.9 ps; its first stage -82.1 ps
     - the product tb * tx gets a stage of its own: stage 2 multiplies three
       5-bit parts, stage 3 adds them; stage 1 ends at td, and the round-up bit
       of the MV products is registered a stage earlier
     - ``SCALE`` 6 + max(k, 1), one more cycle, held by the unit's busy bit
   * - decode after the microcode capture register, 18 cells, -41.3 ps
     - the branch operand fields are registered a cycle early from the next
       decode word or the macro output, where the SRAM read has 640 ps free
     - none
   * - branch to the microcode address pins, -16.2 ps
     - both outcomes are decided from registers and the compare selects
       between them at the address multiplexer
     - none, three cycles kept
   * - list unit's lane placement into the vector registers, 38 to 40 cells,
       -10.9 ps
     - PRUNE's weight sum masks each dropped weight and adds them in one tree;
       the match register keeps only the 28 pairs that can match
     - none
   * - gather's availability stage, 19 cells, -4.0 ps
     - the bank of every above-row code is found beside the code decode
     - none
   * - gather's collocated stage with the range check, +1.4 ps
     - the check moves ahead of the capture registers into the SRAM read
       cycle, and an unavailable unit is captured as zeros
     - none, four cycles kept
   * - ``m_axi_wready`` to the W data register, 15 cells, -168.9 ps
     - the W data register is clock gated on its load, so WREADY reaches one
       gate enable and a few control flops
     - none
   * - ``m_axi_araddr`` and ``m_axi_wdata`` outputs, -82.2 ps
     - ARVALID and ARADDR come from copies that drive only the AR pins; the W
       data register drives only its pins
     - none
   * - memory port's request address, 31 cells, -15.1 ps
     - the sum is split at bit 12, the upper half added with and without the
       carry
     - none
   * - AXI4-Lite read multiplexer, 17 cells, -13.7 ps (first placement)
     - the low address bits pick one of sixteen words and the high bits gate
       the result
     - none

The plan's split of the lane placement across the list unit's stage register
was tried three ways and left the first cycle at -44.5, +1.2 and -3.0 ps, since
the cone was the weight sum and not the count. ``m_axi_awready`` passed the
trial with 70 ps and keeps its logic. SCALE's extra cycle raises the cycles per
PU of the programs that chain several scalings (HEVC AMVP and AV1 by about 3);
every program and every port keeps its results, and the bench of release 1.1
passes unchanged. The grade's cycles per PU are given with the others in
``integration.rst`` (Throughput).

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outline, pins and macro placement are those of the 850 MHz design: no
trial group ends at a macro whose move would help, since every SRAM read kept
over 640 ps. The ECO area is no longer reserved. The collocated capture and hold
registers keep their region, now a strip of eleven rows (3 um) along the top of
the collocated store, at about half density. With the grade's RTL the floorplan
starts at 51.44% of the core.

Every register that takes an input pin, or drives an output pin through at
most an inverter, goes into a region along the run of pins that it serves
(``flow/fast/port_registers.tcl``): 476 registers in four strips, on the west
edge, the two south runs of the AXI4 manager and the east edge, each deep
enough for half density. Their logic stays free, so a port path's long wire
moves into the register-to-register path behind it, which has 860 ps. Before
the strips, the W channel's and ARADDR's registers stood beside their data
sources, 150 to 200 um from their pins, and their port paths moved by up to
75 ps from one placement to the next.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is built as at 850 MHz (``flow/fast/cts.tcl`` is that stage with one
change). Every SRAM input needs 55 ps of derated hold at FF. With the SRAM
clock pins at the registers' mean arrival, as at 850 MHz, they arrived 1 to
28 ps after the registers that drive their inputs, and the hold repair put 611
cells on 521 SRAM pins, 566 uW of the 873 uW that all 2,369 hold cells drew.
The grade aims each SRAM's clock buffer 15 ps ahead of the registers' mean
instead, among the eight nearest ungated tree nets, which brought the SRAM
class to 327 cells and the total to 2,137. Aiming 30 ps ahead gave 1,157 hold
cells, but the early macros and the scratch register file, which no near tree
net could bring ahead, spread the tree to 78 ps of skew and 350.0 ps of
insertion, at both limits.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold cells
     - Area (um2)
     - Power (uW)
     - Cause
   * - functional D, launched behind another clock gate
     - 1,354
     - 79.5
     - 277.5
     - 918 at the configuration copy ``u_seq/cfg``, launched on ``clk_lite``
       and captured behind the copy's clock gate up to 30 ps after some of its
       launching leaves at FF; most of the rest at the lane registers of the
       arithmetic and list units
   * - functional D, launched by no flop
     - 261
     - 19.6
     - 12.6
     - input ports (minimum delay 0 at the mean arrival) and SRAM outputs
   * - SRAM macro pins
     - 327
     - 21.9
     - 435.5
     - SRAMs whose nearest tree nets arrive late (the scratch register files)
   * - scan inputs, other classes
     - 195
     - 11.4
     - 58.0
     - chain links between leaves
   * - total
     - 2,137
     - 132.4
     - 783.5
     - against 2,171 in release 1.1

The configuration copy is the largest class and its cause is not fixed. Its
branch already arrives within 1.2 ps of the ``clk_lite`` registers' mean at SS
(no nearer tree net for its gate did better), but each of its paths is a flop
and an inverter, so the spread between individual leaves, up to 30 ps at FF,
needs hold cells. Aiming the branch earlier would move that need to the
copy's outputs.

Exceptions
~~~~~~~~~~

The grade carries the 850 MHz exceptions and adds none. The five AXI4-Lite
handshake outputs, gated by the ``clk`` register ``lite_live``, have a two-cycle
setup path from it, since ``lite_live`` changes only at a ``clk`` edge that is
also a ``clk_lite`` edge (assertion ``a_live_at_lite_edge``). Single-cycle
timing would fail them by about 130 ps at either clock. Both resets are bounded
only on their wire to the first synchronizer stage.

Known deviations
----------------

These are deliberate limits of the operations, listed here and in the
programs' notes, and covered by no test that expects the standard's result:

* HEVC's combined bi-predictive merge candidates are not built.
* Inside a CTU, availability follows z-order, so the A1 of the second PU of a
  vertical split and the B1 of the second PU of 2NxnU and 2NxnD read as
  unavailable (HEVC AMVP would use them), and merge keeps the B1 of the second
  PU of 2NxN. The metal ECO build corrects all three with codes ``A1P``,
  ``B1P`` and ``B1M``.
* AV1's PARTITION_VERT_A: the bottom-left square reads B0 in the right half as
  available although that half comes later, and the right half's ``A1P`` reads
  the upper square, which ``A`` reads too, instead of the lower one. The record
  does not carry the partition type that would tell these cases apart.
* AV1's PARTITION_HORZ_4: blocks 1 and 3 read their B1, in the block above, as
  unavailable, since it falls in a later z-order quarter. ``B1P`` would mend
  them but would break the lower half of PARTITION_HORZ_A, so AV1 keeps ``B1``.
* AVC's 16x8 and 8x16 directional predictions are not built, only the median.
* AV1: outer rows are kept only for the superblock row above, outer columns not
  at all, the temporal motion projection is not built, and every spatial
  candidate starts with weight 2.
