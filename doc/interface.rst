Eglantine-MVP interface
=======================

Eglantine-MVP takes per-PU syntax records from the entropy decoder, runs a
microprogram that builds and prunes a candidate list from the spatial and
temporal neighbours, and sends the final motion vectors to motion compensation.
This document gives everything that is seen at the ports and in the
programmer-visible state: port protocols, record and result formats, the
control and status registers, the microword and the vector operations, the
neighbour stores, and the outcome wherever two requests meet on one resource.
The testbench and the reference model are written from it.

All vectors are two's complement unless a field says otherwise. Bit ranges are
written high to low. A 4x4 block of pixels is a *unit*. Coordinates of units
inside the current CTU (or AV1 superblock) are *local* and written ``x``,
``y``; ``X0`` is the CTU's first column in the tile, counted in units.

Ports
-----

All ports but ``s_axil_*`` are timed on ``clk``. ``s_axil_*`` is timed on
``clk_lite``, which the block makes by dividing ``clk`` by two (see Clocks and
resets). Every input is captured by a register and every output comes from one,
except the five AXI4-Lite handshake outputs, which are ANDed with the ``clk``
register ``lite_live``.

The block comes in two speed grades with the same ports, pins and behaviour:
the 850 MHz design and the 1 GHz grade ``mvp_fast``. Only the clock rates
differ at the ports. Every transfer, reset sequence and register access takes
the same number of ``clk`` cycles in both, and the external delays that the
SoC allows on each interface are the same figures in picoseconds.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1176 ps), or 1 GHz (1000 ps) in the 1 GHz grade
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to the pin, synchronized inside
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite domain reset, active low, synchronized inside on ``clk``
   * - ``lite_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of ``clk_lite``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 17
     - Scan shift enable and eight chains. ``scan_en`` is 0 in functional use.
   * - ``ed_valid``, ``ed_ready``, ``ed_data[63:0]``
     - in, out, in
     - 66
     - Record beats from the entropy decoder
   * - ``mc_valid``, ``mc_ready``, ``mc_data[127:0]``
     - out, in, out
     - 130
     - Results to motion compensation
   * - ``m_axi_*``
     - 
     - 392
     - AXI4 manager, 128-bit data, 32-bit address, no ID, all five channels
   * - ``s_axil_*``
     - 
     - 116
     - AXI4-Lite subordinate, 32-bit data, 14-bit address

The AXI4 manager drives ``AxSIZE`` = 3'b100 (16 bytes), ``AxBURST`` = INCR,
``AxCACHE`` = 4'b0011 and ``AxPROT`` = 3'b000 on every request, and ``AxLEN`` =
15 (16 beats). Addresses are multiples of 256 bytes. It has at most one read
burst and one write burst outstanding, and sends the W beats of a burst only
after its AW handshake. ``WSTRB`` is all ones except while draining after a
core reset (see Resets).

``ed_`` and ``mc_`` are valid/ready ports: a beat moves in a cycle where both
are high, ``valid`` never waits for ``ready``, and a beat that is offered is
held until it moves. ``ed_ready`` and ``mc_valid`` do not depend
combinationally on any input.

Records
-------

Every record is two 64-bit beats on ``ed_data``: the header beat, then the
payload beat. The record FIFO holds four records. The type is in
``header[63:60]``. The sequencer takes a record with ``RECV``.

PU record (type 1)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - header[59:55]
     - ``x``
     - Local column of the PU's top-left unit (0 to 31)
   * - header[54:50]
     - ``y``
     - Local row of the PU's top-left unit (0 to 31)
   * - header[49:45]
     - ``w_m1``
     - Width in units minus one
   * - header[44:40]
     - ``h_m1``
     - Height in units minus one
   * - header[39]
     - ``merge``
     - Merge (or skip, or AVC direct) PU
   * - header[38:36]
     - ``merge_idx``
     - Merge candidate index
   * - header[35]
     - ``mvp0``
     - MV predictor index for list 0
   * - header[34]
     - ``mvp1``
     - MV predictor index for list 1
   * - header[33]
     - ``use0``
     - List 0 is used (AMVP)
   * - header[32]
     - ``use1``
     - List 1 is used (AMVP)
   * - header[31:28]
     - ``ref0``
     - Reference index, list 0 (AMVP)
   * - header[27:24]
     - ``ref1``
     - Reference index, list 1 (AMVP)
   * - header[23]
     - ``intra``
     - Intra PU. Its units are stored as unavailable.
   * - header[22:0]
     - 
     - Zero
   * - payload[15:0], [31:16]
     - ``mvd0_x``, ``mvd0_y``
     - MV difference, list 0
   * - payload[47:32], [63:48]
     - ``mvd1_x``, ``mvd1_y``
     - MV difference, list 1

A PU must lie inside its CTU: ``x + w_m1`` and ``y + h_m1`` are less than the
CTU size in units.

For AVC a CTU is one macroblock. B_Skip, B_Direct_16x16 and each direct 8x8
block are merge PUs of their own size, sent in decoding order. The spatial
direct program takes their prediction from the macroblock's neighbours A, B,
C and D, which it gathers at the macroblock's first PU record, before any of
its partitions is stored (``ucode/README.rst``, AVC).

CTU record (type 2)
~~~~~~~~~~~~~~~~~~~

Sent before the first PU of each CTU or superblock.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - header[59:50]
     - ``X0``
     - First column of the CTU in the tile, in units (a multiple of the CTU size)
   * - header[49:40]
     - ``ctu_row``
     - CTU row in the tile. Row 0 has no row above.
   * - header[39]
     - ``fill``
     - Program flag: start a collocated fill
   * - header[38]
     - ``swap``
     - Program flag: swap the collocated halves
   * - header[37]
     - ``flush``
     - Program flag: write back the previous CTU's compressed MVs
   * - header[36]
     - ``row_load``
     - Program flag: load the AV1 outer rows for this superblock
   * - header[35]
     - ``row_save``
     - Program flag: save the previous superblock's outer rows
   * - header[34:0]
     - 
     - Zero
   * - payload[15:0]
     - ``row_index``
     - Outer-row slot for ``ROWLOAD`` and ``ROWSAVE``
   * - payload[31:16]
     - ``fill_index``
     - Collocated block for ``COLFILL``
   * - payload[47:32]
     - ``wb_index``
     - Write-back slot for ``WBFLUSH``
   * - payload[63:48]
     - 
     - Zero

End record (type 3)
~~~~~~~~~~~~~~~~~~~

Sent after the last PU of each CTU or superblock. It carries ``flush``
(header[37]) and ``row_save`` (header[35]) with ``row_index`` and ``wb_index``
in the payload, in the places of the CTU record, so that the CTU just finished
can be written back and its outer rows saved to their own slot before the next
CTU record names the next slot for ``ROWLOAD``. Its other bits are zero. Other
types are taken by ``RECV`` like type 3 without fields, and the program decides
what they mean.

Results
-------

One 128-bit word per ``SEND``, in the order of the ``SEND`` operations.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0], [31:16]
     - ``mv0_x``, ``mv0_y``
   * - [47:32], [63:48]
     - ``mv1_x``, ``mv1_y``
   * - [79:64]
     - Mode bits [15:0] of the lane (see Lanes)
   * - [84:80], [89:85]
     - ``x``, ``y`` of the PU
   * - [94:90], [99:95]
     - ``w_m1``, ``h_m1``
   * - [109:100]
     - ``X0``
   * - [119:110]
     - ``ctu_row``
   * - [127:120]
     - Result sequence number, counting from 0 at each start, modulo 256

The PU fields are those of the last PU record taken before the ``SEND`` issued,
and ``X0`` and ``ctu_row`` those of the last CTU record.

Registers
---------

The registers sit on the AXI4-Lite port. Accesses are 32 bits wide, and
``WSTRB``, ``AWPROT`` and ``ARPROT`` are ignored. Reads of unmapped addresses return 0 with SLVERR, and
writes to them, or to read-only registers, change nothing and return SLVERR.
Bits outside the listed fields are ignored on write and read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``. Writing 1 while stopped copies the configuration
       registers into the core and starts the sequencer at ``START_PC``.
       A start takes the records already in the FIFO, and only a reset of
       the core empties it. Writing 0 asks the sequencer to stop at its next
       ``RECV``, and writing 1 again before that ``RECV`` withdraws the
       request. A write of 1 while the sequencer is still stopping (waiting
       for its units) starts nothing, although ``CTRL`` then reads 1:
       software waits for ``STATUS`` bit 0 to fall before it starts the core
       again. Reads give the last value written.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] running, [1] halted by ``HALT``, [2] word error, [3] AXI4 read
       error, [4] AXI4 write error, [5] bank conflict, [6] core in reset,
       [31:16] results that have moved on ``mc_`` since the last start,
       modulo 65536. Bits 1 to 5 and the count clear at each start.
   * - 0x008
     - ``START_PC``
     - RW
     - 0
     - [8:0] first microword address
   * - 0x00C
     - ``CONFIG``
     - RW
     - 0
     - [2:0] CTU size as log2 of units (2, 3, 4 or 5), [7:4] number of
       reference pictures minus one
   * - 0x010
     - ``PIC_WIDTH``
     - RW
     - 0
     - [10:0] tile width in units (1 to 1024)
   * - 0x014
     - ``COL_BASE``
     - RW
     - 0
     - [31:8] base of the collocated blocks
   * - 0x018
     - ``WB_BASE``
     - RW
     - 0
     - [31:8] base of the write-back slots
   * - 0x01C
     - ``ROW_BASE``
     - RW
     - 0
     - [31:8] base of the AV1 outer-row slots
   * - 0x040 to 0x05C
     - ``DIST0`` to ``DIST7``
     - RW
     - 0
     - POC distances, four signed bytes each. Byte ``b`` of ``DISTk`` is entry
       ``4k + b``. Entries 0 to 15 belong to list 0, references 0 to 15, and
       entries 16 to 31 to list 1.
   * - 0x2000 to 0x3FFF
     - microcode window
     - RW
     - 
     - Word ``w``, piece ``p`` at 0x2000 + 16w + 4p. Piece 0 is bits [31:0].

The core never reads the AXI4-Lite registers while it runs. ``CTRL.run`` = 1
copies ``START_PC``, ``CONFIG``, ``PIC_WIDTH``, the three bases and the
distance table into core registers, and the program uses only those copies. A
register written while the core runs therefore takes effect at the next start.

Microcode window
~~~~~~~~~~~~~~~~

A write of piece 0, 1 or 2 goes into a staging register. A write of piece 3
writes the staged pieces and piece 3 together into microword ``w``. Reads
return the piece from the microcode memory.

.. list-table::
   :header-rows: 1

   * - State when the access arrives
     - Write
     - Read
   * - stopped
     - accepted, OKAY
     - accepted, OKAY, the stored piece
   * - running (``STATUS`` bit 0)
     - accepted at once with SLVERR, nothing changes
     - accepted, SLVERR, data 0
   * - core in reset (``STATUS`` bit 6)
     - not accepted: ``AWREADY`` and ``WREADY`` stay low for this window until
       the core leaves reset
     - not accepted: ``ARREADY`` stays low likewise

A read accepted in the last cycles before a core reset reaches the core is
still answered, either with the stored piece and OKAY or, when the reset cut
the memory read, with data 0 and SLVERR. The stored word does not change.

An AXI4-Lite reset leaves the staged pieces as they are. A core reset does not
clear them. A load therefore always writes all four pieces of a word in order.

Clocks and resets
-----------------

``clk_lite`` is ``clk`` gated by a clock-gate cell whose enable toggles every
``clk`` cycle, so it is synchronous to ``clk`` and every path between the two
clocks is a single-cycle path. ``lite_phase`` is high in the ``clk`` cycle that
ends with a ``clk_lite`` rising edge, so the SoC can align its own 425 MHz side
(500 MHz in the 1 GHz grade).

Both resets are synchronized on ``clk`` by two flip-flops. Every flip-flop has a
synchronous reset or none. The handshake registers of each port take their reset
from the synchronizer's output, and the rest of their domain one register later,
so ``ed_ready``, ``mc_valid`` and the AXI4-Lite readies fall one cycle before
their domain enters reset, and rise no earlier than it leaves it. Counting the
rising ``clk`` edges from the first that samples the reset pin low, a transfer
on ``ed_`` or ``mc_`` at edges 1 to 3 is in flight: it may or may not have taken
effect. From edge 4 on, ``ed_ready`` and ``mc_valid`` are low. The AXI4-Lite
handshake outputs follow at the next ``clk_lite`` edge, so a Lite transfer at
edges 1 to 4 is in flight, and they are low from edge 5 on.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
   * - ``rst_n`` and ``lite_rst_n`` both low (power-on)
     - The divider is held, so ``clk_lite`` stops. Every register with a reset
       takes it. ``lite_live`` is 0, which holds ``s_axil_awready``,
       ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low once the fourth
       edge that samples both pins low has passed (two synchronizer stages, the
       domain reset register and ``lite_live``). Every other control output
       (valids, readies, ``WLAST``, ``WSTRB``, ``lite_phase``) is known from
       the same edge on. Both pins low at any time make a power-on reset,
       which the SoC holds for at least eight ``clk`` cycles. It ends AXI4
       transfers without their handshakes, so the SoC resets its AXI4 side
       with it.
   * - ``rst_n`` alone
     - The sequencer stops (``STATUS.run`` 0) and in-flight PUs are dropped:
       the record FIFO, the result FIFO and all unit pipelines are emptied.
       ``ed_ready`` and ``mc_valid`` are low. ``STATUS`` bits 1 to 5 and the
       count clear. Microcode, the configuration copies, the neighbour stores
       and scratch keep their contents, and the collocated store keeps its
       contents along with its choice of the half in use. The AXI4 manager
       stops issuing addresses, sends the W beats that it owes with ``WSTRB``
       = 0 up to ``WLAST``, and accepts and discards the R and B responses
       still owed. A W beat first offered at edges 1 to 4 may still carry its
       strobes; from edge 5 on they are 0. After the reset the core waits for
       a ``CTRL.run`` write. The SoC holds ``rst_n`` low for at least four
       ``clk`` cycles.
   * - ``lite_rst_n`` alone
     - The AXI4-Lite registers return to their reset values, and any access in
       progress is lost. The core keeps running the current program with its
       configuration copies. ``clk_lite`` keeps running. The Lite reset is
       stretched to at least four ``clk_lite`` cycles, during which
       ``lite_live`` is 0. The SoC holds ``lite_rst_n`` low for at least four
       ``clk`` cycles.
   * - both released in one cycle
     - ``clk_lite`` starts, the stretched Lite reset runs, and only then does
       ``lite_live`` rise. Every control from the Lite side into the core is
       held at its reset value until then, so the core cannot start before a
       ``CTRL.run`` write made after the Lite domain left reset. No
       ``m_axi_*valid``, ``mc_valid`` or microcode fetch happens before it.

A first access in the cycle after a reset ends is served normally: a record
offered on ``ed_`` is taken once ``ed_ready`` is high, and a Lite access is
accepted once ``lite_live`` and the ready are high.

Clock gates of the low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power revision ``mvp_lp`` (release 1.3, patches in ``lp/``) has the
ports, the cycle-by-cycle behaviour and the results of revision B0. It
saves power by not clocking what would not change. Every macro clock pin and
every large register group that loads only under an enable sits behind a clock
gate (``mvp_clock_gate``, an ICGx1 cell), and a microcode read opens only the
bank that it reads. A gate passes a rising edge of ``clk`` when its enable is
high in the cycle that ends with that edge. Its test enable is ``scan_en``, so
in shift every gate is open and every flop shifts on ``clk`` as before. Scan
and the shift-mode constraints are unchanged.

The 16 macros have 18 clock pins, each behind a gate of its own in the macro's
wrapper:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin
     - Enable
     - Macros
   * - ``u_macro_gate``
     - ``clk``
     - ``ce``
     - microcode ``u_seq/u_ucode0`` and ``u_ucode1``, above-row store
       ``u_mem/u_nbr/g_bank*/u_above_mv*`` and ``u_above_mode*``, collocated
       store ``u_mem/u_col/g_half*/u_col_mv*`` and ``u_col_mode*``
   * - ``u_write_gate``
     - ``wclk``
     - ``wen``
     - scratch register files ``u_mem/u_scratch/u_lo`` and ``u_hi``
   * - ``u_read_gate``
     - ``rclk``
     - ``ren``
     - the same two register files

The macros' Liberty views charge energy on every clock edge whatever the
enable, which cost 41.2 mW of the tape-out's 88.7 mW on the workload at TT
(run r15). Behind the gates this power follows the access rate. A macro still
behaves at its wrapper's ports exactly as before, because the models act on an
edge only when ``ce`` (``wen`` for the write clock, ``ren`` for the read clock)
is high, a write changes only the array, and the read data at the macro output
is held while the enable is low. An edge that a gate removes is one on which
the macro would have done nothing. The wrappers' capture registers keep their
own gates on ``clk``.

The microcode banks save more. In the tape-out every fetch or AXI4-Lite read
opened both banks and the sequencer picked one at the output. The revision
opens only the bank of ``base_addr[8]``, and both banks only while a branch
resolves. This is exact, because the address at the pins is ``taken ?
target_q : base_addr`` and ``taken`` is ``resolving`` AND the branch outcome.
Outside branch resolution ``taken`` is 0, the address is ``base_addr``, and the
bank read is the bank opened. While a branch resolves the target's bank is
known too late for an enable, so both banks open as before. The output is
chosen by a registered copy of the address bit (``macro_bank`` and
``capture_bank`` for fetches, ``lite_macro_bank`` and ``lite_capture_bank``
for Lite reads), so the held data of a closed bank is never selected. A Lite
write opens only the bank that it writes, as before. On the workload
``u_ucode1``, which no supplied program uses, is now clocked on 7.8% of the
edges (branch resolution) instead of 32.3%.

The registers below load only under an enable and sat on ``clk`` without a
gate in the tape-out. Each group now has a gate whose enable is exactly its
load condition, and the hold multiplexers in front of its flops are gone. A
group that is also cleared at reset or at a start has the clear in its
enable, so its registers change in the same cycles as before. Flop counts are
those that synthesis keeps, and the last column is the share of ``clk`` edges
that the gate passes on the workload.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Open
   * - ``u_mem/u_gather/u_prepare_gate``
     - ``issue_*`` but ``issue_valid``
     - 116
     - ``prepare`` (a ``GATHER`` in decode)
     - 31.3%
   * - ``u_mem/u_nbr/u_store_load_gate``
     - ``store_mv``, ``store_mode``, ``store_intra``, ``store_x``,
       ``store_y``, ``store_w_m1``, ``store_h_m1``, ``above_group_last``,
       ``above_lo``, ``above_hi``, ``scr_x0``, ``scr_x1``, ``scr_y1``,
       ``scr_ox0``, ``scr_ox1``, ``scr_has3``, ``scr_has5``
     - 131
     - ``store_load`` (a ``STORE`` in decode, stores idle)
     - 4.1%
   * - ``u_mem/u_nbr/u_seed_load_gate``
     - ``seed_x0``, ``seed_row_ok``, ``seed_left_ok``, ``seed_corner_ok``
     - 13
     - ``seed_load``
     - 0.2%
   * - ``u_mem/u_port_load_gate``
     - ``port_kind``, ``port_base``, ``port_offset``
     - 50
     - ``port_load``
     - 0.3%
   * - ``u_mem/u_address_gate``
     - ``mp_req_addr``
     - 24
     - ``port_addressing``
     - 0.1%
   * - ``u_axi/g_wbuf[0].u_gate``, ``g_wbuf[1].u_gate``
     - ``wbuf[0]``, ``wbuf[1]``
     - 96 each
     - ``wbuf_push`` and ``wbuf_write_ptr`` naming the entry
     - 3.8% each
   * - ``u_axi/u_w_data_gate``
     - ``w_data_q``
     - 96
     - ``w_load``
     - 7.7%
   * - ``u_axi/u_burst_gate``
     - ``burst_addr``
     - 24
     - ``request`` or ``next_address``
     - 0.8%
   * - ``u_axi/u_address_gate``
     - ``address_q``
     - 24
     - ``next_address``
     - 0.7%
   * - ``u_axi/u_index_gate``
     - ``r_index``
     - 8
     - ``request`` or ``r_fire``
     - 3.6%
   * - ``u_seq/u_pu_gate``
     - ``rec`` fields of a PU record (``x`` to ``mvd1_y``)
     - 100
     - ``rec_pop`` of a PU record
     - 1.8%
   * - ``u_seq/u_ctu_gate``
     - ``rec.x0``, ``rec.ctu_row``, ``rec.fill_index``
     - 36
     - ``rec_pop`` of a CTU record
     - 0.1%
   * - ``u_seq/u_index_gate``
     - ``rec.row_index``, ``rec.wb_index``
     - 32
     - ``rec_pop`` of a CTU or end record
     - 0.1%
   * - ``u_seq/u_flags_gate``
     - ``flags``
     - 16
     - ``rst``, ``started`` or ``rec_pop``
     - 1.9%
   * - ``u_seq/u_mask_gate``
     - ``pair_mask``
     - 28
     - ``rst``, ``started`` or a ``SETMASK`` issuing
     - 0.02%
   * - ``u_seq/u_operand_gate`` (of the tape-out)
     - adds ``use_equal``, ``invert``, ``simple_result``, ``target_q``,
       ``target_next_q``
     - 21 more
     - ``branch_issue``
     - 7.8%
   * - ``u_rec/u_header_gate``
     - ``header_q``
     - 41
     - ``beat_valid`` and not ``header_valid``
     - 1.9%
   * - ``u_lite/u_piece_gate``
     - ``rd_piece_data``
     - 32
     - ``rd_busy`` and ``ucode_rd_done``
     - 0
   * - ``u_out/u_sequence_gate``
     - ``sequence_number``
     - 8
     - ``rst``, ``start`` or ``push``
     - 1.7%
   * - ``u_out/u_sent_gate``
     - ``sent``
     - 16
     - ``rst``, ``start`` or ``moved``
     - 1.7%

That is 20 new gates in front of 1,008 flops. Every register keeps its name.
An ungated flop cost about 1.05 uW of clock power on the workload in r15, so
these gates save about 1.0 mW at TT. The 558 ``clk`` flops left on no gate load
in every cycle (pipeline stages, counters, state and valid bits), are the reset
synchronizers and the divider, or form groups of fewer than eight. The
fetch address ``fetch_pc`` (9 flops) stays ungated because its load condition
contains the branch decision, which is kept off every clock enable.

In four-state simulation an unknown enable gives an unknown gated clock. The
macro models treat an edge with an unknown enable as they treat an unknown
chip enable (the array or the read data becomes unknown), so nothing is
hidden that was seen before. The gather, STORE, SEED and memory-port gates
decode the microword in decode, which is unknown from power-on until the
microcode capture registers are first loaded. Their registers may load in
those cycles, where before they kept their unknown power-on values. Their
values count only once an operation that they belong to has issued.

Microword
---------

The microcode memory holds 512 words of 128 bits in two banks. Address bit 8
selects the bank. A microword has three vector slots and a control field.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:96]
     - Slot A: neighbour stores, scratch and the memory port
   * - [95:64]
     - Slot B: scaling and MVD add
   * - [63:32]
     - Slot C: list operations and output
   * - [31:0]
     - Control

A vector slot is ``op[31:27]``, ``vd[26:25]``, ``va[24:23]``, ``vb[22:21]``,
``imm[20:0]``. Op 0 is no operation. ``V0`` to ``V3`` are the four vector
registers, each of ``LANES`` lanes (8 in this build). They have no reset, so
their lanes are undefined after power-on until a program writes them. A
program clears (``CLEAR``) or fills every lane that it reads, as the
supplied programs do.

Issue
~~~~~

Words issue in order, one per cycle at most. A word issues whole or waits in
decode, until every condition below holds:

* each unit that a slot uses is free (unit busy bits),
* each memory that a slot uses is free (memory busy bits),
* no source or destination register of any slot is pending, nor any
  register that the control field reads,
* for a ``GATHER`` or ``SEED``, no neighbour-store write-back is pending,
* for ``RECV``, a record is in the FIFO, and for ``SEND``, the result FIFO has
  room.

At issue each operation reads its source registers and takes a copy of the
record fields that it uses, so a later ``RECV`` does not change it. Each
destination register is pending from issue until its result is written, and a
word can read it in the cycle after. A word that uses a result of latency ``L``
therefore issues ``L`` + 1 cycles after its producer at the earliest. Results
may come back out of order.
A word in which two slots name the same destination is a word error: the
sequencer halts and sets ``STATUS`` bit 2, as it does for an op code that is
not listed.

Units, latencies and busy times:

.. list-table::
   :header-rows: 1

   * - Operation
     - Slot
     - Latency (cycles)
     - Unit busy
     - Memories and other resources
   * - ``GATHER``
     - A
     - 4
     - 2 cycles
     - above-row banks, the collocated half in use, scratch
   * - ``STORE``
     - A
     - 
     - until done
     - above-row banks, scratch; neighbour write-back pending until done
   * - ``SEED``
     - A
     - 
     - until done
     - above-row banks; neighbour write-back pending until done
   * - ``COLFILL``
     - A
     - 
     - 1 cycle
     - memory port and the idle collocated half, until the last beat is written
   * - ``COLSWAP``
     - A
     - 
     - 1 cycle
     - waits for the idle half (a fill) to be free
   * - ``WBFLUSH``, ``ROWLOAD``, ``ROWSAVE``
     - A
     - 
     - 1 cycle
     - memory port and scratch, until the last response
   * - ``SCALE``
     - B
     - 5 + max(k, 1)
     - until written
     - one lane a cycle: ``k`` is the number of lanes that the mode applies to;
       6 + max(k, 1) in the 1 GHz grade
   * - ``MVDADD``
     - B
     - 1
     - 1 cycle
     - 
   * - ``PRUNE``, ``SORT``, ``MEDIAN``
     - C
     - 2
     - 1 cycle
     - 
   * - ``FILLZ``, ``SELECT``, ``CONCAT``, ``MOVE``, ``CLEAR``
     - C
     - 1
     - 1 cycle
     - 
   * - ``SEND``
     - C
     - 
     - 1 cycle
     - one entry of the result FIFO

Control field
~~~~~~~~~~~~~

``kind[31:28]``:

.. list-table::
   :header-rows: 1

   * - kind
     - Name
     - Action
   * - 0
     - ``NEXT``
     - Continue with the next word.
   * - 1
     - ``JUMP t``
     - Continue at ``t = [27:19]``.
   * - 2
     - ``BRANCH t, cond``
     - Continue at ``t`` if the condition holds, else with the next word.
   * - 3
     - ``RECV``
     - Take the next record from the FIFO. If ``CTRL.run`` has been cleared,
       stop instead, once all units are idle, and the other slots of its
       word still issue.
   * - 4
     - ``SETMASK m``
     - Load the prune pair mask with ``m = [27:0]``. A ``PRUNE`` in the
       same word uses the mask from before it.
   * - 5
     - ``HALT``
     - Stop once all units are idle, and set ``STATUS`` bit 1.
   * - 6
     - ``SYNC``
     - Wait until all units are idle and nothing is pending.

Kinds 7 to 15 are a word error. A ``RECV`` or ``HALT`` that stops also waits
for the memory port's transfers to end.

The slots of a ``RECV`` word see the record fields from before the record is
taken.

``BRANCH`` fields: ``cond[18:16]``, ``va[15:14]``, ``vb[13:12]``, ``i[11:8]``,
``j[7:4]``, ``n[3:0]``.

.. list-table::
   :header-rows: 1

   * - cond
     - Holds when
   * - 0
     - lanes ``va[i]`` and ``vb[j]`` are both available and equal (see ``PRUNE``)
   * - 1
     - condition 0 does not hold
   * - 2
     - the number of available lanes of ``va`` is at least ``n``
   * - 3
     - that number is less than ``n``
   * - 4
     - record flag ``n`` is 1
   * - 5
     - record flag ``n`` is 0
   * - 6
     - lane ``va[i]`` is available
   * - 7
     - lane ``va[i]`` is not available

Record flags, from the last record taken: 0 type is PU, 1 type is CTU, 2 type is
End, 3 ``merge``, 4 ``use0``, 5 ``use1``, 6 ``fill``, 7 ``swap``, 8 ``flush``,
9 ``row_load``, 10 ``row_save``, 11 ``intra``, 12 ``ctu_row`` is 0, 13 ``X0``
is 0. Flags 8 and 10 come from CTU and End records. A flag of a field that the
record's type does not have reads 0. Flag 2 is 1 for type 3 only.
Before the first ``RECV`` after a start all flags are 0.

An End record also updates ``row_index`` and ``wb_index`` of the record copy,
and leaves ``X0``, ``ctu_row`` and ``fill_index`` as the last CTU record set
them.

The branch compare resolves three cycles after the branch word is read: the
word is read in cycle 1, decoded with its compare operands in cycle 2, and the
compare and next-address select happen in cycle 3. The two words fetched behind
a taken ``BRANCH`` or ``JUMP`` never issue. No word behind a branch issues
before the branch resolves. Addresses wrap from 511 to 0.

Lanes
-----

A lane is 96 bits: ``mv0_x[15:0]``, ``mv0_y[31:16]``, ``mv1_x[47:32]``,
``mv1_y[63:48]`` and the mode word in [95:64].

.. list-table::
   :header-rows: 1

   * - Mode bits
     - Field
   * - [3:0], [7:4]
     - ``ref0``, ``ref1``
   * - [8], [9]
     - ``use0``, ``use1``
   * - [10], [11]
     - ``lt0``, ``lt1`` (long-term reference)
   * - [12]
     - ``col``: a temporal candidate from the collocated store
   * - [13]
     - ``intra``
   * - [14]
     - ``avail``
   * - [15]
     - zero
   * - [23:16]
     - ``td0`` (signed POC distance of a collocated list-0 MV), else the AV1 weight
   * - [31:24]
     - ``td1``, else zero

An unavailable lane is all zeros. Two lanes are *equal* when their ``use0`` and
``use1`` agree, and, for each list that they use, their MV and ``ref`` agree.

Neighbour stores
----------------

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Holds
   * - above row
     - 1024 units, in four banks of 256 MV pairs (64 bits) and 256 mode words
       (32 bits)
     - Column ``c`` holds the bottom unit of the last PU stored over column
       ``c``. Column ``c`` is in bank ``(c + c div 4) mod 4`` at address
       ``c div 4``.
   * - left column
     - 32 units, flip-flops
     - Row ``r`` holds the right unit of the last PU stored over local row ``r``.
   * - above-left
     - 64 units, flip-flops
     - Entry ``(x - y) mod 64`` holds the last unit stored on that diagonal.
   * - corner
     - 1 unit
     - The above-row column ``X0 + S - 1`` as ``SEED`` found it (``S`` is the
       CTU size in units).
   * - collocated
     - two halves of 256 units
     - Entry ``32 r + q`` of the half in use holds the 16x16 block in row ``r``
       of the CTU row and column ``q`` of a 512-pixel window.
   * - scratch
     - 128 units of 96 bits in two register files
     - Entries 0 to 63: compressed MVs of the current CTU, entry ``8(y div 4)
       + (x div 4)``. 64 to 79 and 80 to 95: AV1 outer rows -3 and -5 of the
       superblock row above, at 8x8 granularity. 96 to 111 and 112 to 127:
       this superblock's rows ``S - 3`` and ``S - 5`` for the row below.

The stores keep the lane's MVs and mode bits [15:0], with ``avail`` =
``use0`` OR ``use1`` when stored. Scratch entries 0 to 63 also keep ``td0`` and
``td1``: the distance-table entries of the PU's references.

Positions
~~~~~~~~~

A ``GATHER`` names up to four positions. ``(x, y)`` is the PU's top-left unit,
``w`` and ``h`` its size in units, all local.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Unit
     - Store
   * - 0
     - none
     - 
     - lane unavailable
   * - 1
     - ``A0``
     - (x-1, y+h)
     - left column
   * - 2
     - ``A1``
     - (x-1, y+h-1)
     - left column
   * - 3
     - ``A``
     - (x-1, y)
     - left column
   * - 4
     - ``B0``
     - (x+w, y-1)
     - above row
   * - 5
     - ``B1``
     - (x+w-1, y-1)
     - above row
   * - 6
     - ``B``
     - (x, y-1)
     - above row
   * - 7
     - ``CORNER``
     - (x-1, y-1)
     - above-left
   * - 8
     - ``COL_BR``
     - (x+w, y+h)
     - collocated
   * - 9
     - ``COL_CTR``
     - (x + w div 2, y + h div 2)
     - collocated
   * - 10 to 17
     - ``ABOVE_k``
     - (x + 2k, y-1), k = code - 10
     - above row
   * - 18 to 25
     - ``LEFT_k``
     - (x-1, y + 2k), k = code - 18
     - left column
   * - 26
     - ``OUTER3``
     - (x, y-3)
     - scratch 64 + (x div 2), only for y = 0
   * - 27
     - ``OUTER5``
     - (x, y-5)
     - scratch 80 + (x div 2), only for y = 0
   * - 28
     - ``A1P``
     - (x-1, y+h-1), or (x-1, y) for the second PU of a vertical split
     - left column (metal ECO build; reserved before it)
   * - 29
     - ``B1M``
     - (x+w-1, y-1), none for the second PU of a horizontal split
     - above row (metal ECO build; reserved before it)
   * - 30
     - ``B1P``
     - (x+w-1, y-1), or (x, y-1) for the second PU of a horizontal split
     - above row (metal ECO build; reserved before it)
   * - 31
     - ``ZERO``
     - 
     - available, zero MVs, ``use0`` = 1, all other mode bits 0, ``td0`` and
       ``td1`` included

A position ``(u, v)`` is available when its stored unit is and:

* column ``X0 + u`` lies in 0 to ``PIC_WIDTH`` - 1,
* for ``v`` < 0: ``ctu_row`` > 0, and for the outer rows also ``y`` = 0,
* for ``u`` < 0: ``X0`` > 0 and ``v`` < ``S``,
* for ``u`` >= ``S``: ``v`` < 0,
* for ``v`` >= ``S``: never (collocated positions aside),
* inside the CTU: the unit's z-order index (interleaved bits of ``v`` and
  ``u``, ``v`` high) is below that of ``(x, y)``.

Collocated positions are available when ``v`` < ``S``, the column lies in the
tile and in the same 512-pixel window as ``X0``, and the stored unit is. The
entry is ``32 (v div 4 mod 8) + ((X0 + u) div 4 mod 32)``.

A ``CORNER`` lane is available exactly when its above-left entry is, because
``SEED`` writes the availability of the CTU's edges into it.

Each above-row bank, the above-left store and scratch give one read to one
``GATHER``, and the collocated half two (one for ``COL_BR`` and one for
``COL_CTR``). Lanes that name the same unit share a read. Only a lane whose
position passes the availability rules claims its bank or scratch read, and it
does so whatever its stored unit holds. When two lanes need different units of
one bank or of scratch, the lower lane gets it, the higher lane is unavailable,
and ``STATUS`` bit 5 is set. At an x that is a multiple of
4, the skewed bank map keeps ``ABOVE_0`` to ``ABOVE_3`` in different banks, and
``B``, ``B0`` and ``B1`` of a PU up to 4 units wide. Wider PUs can put two of
them in one bank (``B`` and ``B1`` of a PU 8 units wide, for example), and so
can ``B1`` and an ``ABOVE_k`` code, so a program gathers such pairs apart.

A spatial lane other than ``ZERO`` gets ``td0`` = 2 (the AV1 weight) and
``td1`` = 0, and ``col`` = 0. A collocated lane gets ``col`` = 1 and the stored
``td0`` and ``td1``.

Same-CU partner rules
~~~~~~~~~~~~~~~~~~~~~

The metal ECO build (patches in ``eco/metal/``, built by ``make metal``) adds
position codes 28 (``A1P``), 29 (``B1M``) and 30 (``B1P``). In the frozen and
range-check builds they are reserved and read as unavailable. Each code carries
a rule of HEVC (ITU-T H.265) that z-order availability gets wrong inside one
coding block, and each is decided from the PU's own fields, since a CU is
aligned to its size:

* The PU is the *second PU of a vertical split* (Nx2N, nLx2N or nRx2N,
  ``partIdx`` = 1) exactly when ``x AND h_m1`` is not zero. Its height is the
  CU's, so ``h_m1`` masks the offset of ``x`` inside the CU, and that offset is
  zero for every PU that starts at the CU's left edge. NxN's second PU has
  half the CU's height and starts at half its width, so the AND is zero there.
* The PU is the *second PU of a horizontal split* (2NxN, 2NxnU or 2NxnD,
  ``partIdx`` = 1) exactly when ``y AND w_m1`` is not zero, by the same
  argument with rows and columns exchanged. NxN's third and fourth PUs have half
  the CU's width and start at half its height, so the AND is zero there.

``A1P``: H.265 clause 6.4.2 (prediction block availability) makes a neighbour
inside the same coding block available, with one exception (NxN, ``partIdx`` =
1, the unit below the PU, which is ``A0`` and not ``A1``). For the second PU of
a vertical split, ``A1`` lies in the first PU, which is decoded, but its z-order
index is above the PU's, so code 2 reads it as unavailable. ``A1P`` reads the
left-column unit of row ``y`` instead, that is the position (x-1, y), which
belongs to the same first PU (it spans the CU's height), holds the same stored
unit, and is available by z-order. An intra first PU stored an unavailable
unit, so the lane stays unavailable. For every other PU ``A1P`` is ``A1``.

``B1P``: by the same clause 6.4.2, the ``B1`` of the second PU of a horizontal
split lies in the first PU and is available. Code 5 reads it so for 2NxN, but
for 2NxnU and 2NxnD ``B1`` falls in a quarter of the CU that comes later in
z-order than the PU's first unit, so code 5 reads it as unavailable. ``B1P``
reads the above-row unit of column ``x`` instead, the position (x, y-1), which
belongs to the same first PU (it spans the CU's width) and is available by
z-order. For every other PU ``B1P`` is ``B1``.

``B1M``: H.265 clause 8.5.3.2.3 (spatial merging candidates) sets
``availableB1`` to FALSE for the second PU of a 2NxN, 2NxnU or 2NxnD split, and
``availableA1`` to FALSE for the second PU of an Nx2N, nLx2N or nRx2N split.
Code 5 reads that ``B1`` as available for 2NxN (its z-order index is below the
PU's), so ``B1M`` makes the lane unavailable for the second PU of a horizontal
split and is ``B1`` for every other PU. The merge exclusion of ``A1`` needs no
code of its own: code 2 already reads that ``A1`` as unavailable.

Which program uses which code:

* HEVC merge gathers ``A1``, ``B1M``, ``B0`` and ``A0``; HEVC AMVP gathers
  ``A0`` and ``A1P`` for its A group and ``B0``, ``B1P`` and ``CORNER`` for its
  B group.
* AV1 gathers ``B``, ``A`` and ``A1P``. The later blocks of PARTITION_VERT and
  PARTITION_VERT_4 are exactly the blocks with ``x AND h_m1`` not zero, and the
  block to their left spans their height, so (x-1, y) is the unit that
  (x-1, y+h-1) would give. The right half of PARTITION_VERT_A also has ``x AND
  h_m1`` not zero, but it has two squares to its left: ``A1P`` reads the upper
  one, which ``A`` reads too, and the lower one is missed (a listed
  deviation). AV1 keeps ``B1``: ``B1P`` would give the later blocks of
  PARTITION_HORZ_4 their block above, but would read the wrong square for the
  lower half of PARTITION_HORZ_A, which code 5 reads correctly. Blocks 1 and 3
  of PARTITION_HORZ_4 therefore miss ``B1`` (a listed deviation).
* AVC reads only ``A``, ``B``, ``C`` (``B0``) and ``D`` (``CORNER``), which
  z-order gives correctly, and is unchanged.

In the hardware the codes are resolved as the gather's issue registers take
the word: ``A1P`` becomes code 3 (``A``) for the second PU of a vertical split
and code 2 (``A1``) otherwise, ``B1M`` becomes code 0 (none) for the second PU
of a horizontal split and code 5 (``B1``) otherwise, and ``B1P`` becomes code 6
(``B``) for the second PU of a horizontal split and code 5 otherwise. The lane
then behaves in every respect as the resolved code: its read, its
availability, and its share of the bank arbitration. ``GATHER`` keeps its
latency of 4 cycles and its busy time of 2.

Example: a 16x16 CU at local units (0, 0) split Nx2N. Its second PU has x = 2,
y = 0, w_m1 = 1, h_m1 = 3, so ``x AND h_m1`` = 2. For AMVP, ``A1P`` reads
(1, 0), a unit of the first PU, and the A group takes the first PU's MV; code 2
would read (1, 3), whose z-order index 11 is above the PU's 4. The same CU split
2NxN has its second PU at x = 0, y = 2, w_m1 = 3, h_m1 = 1, so ``y AND w_m1`` =
2, and merge's ``B1M`` lane is unavailable, where code 5 would read (3, 1),
index 7 below the PU's 8, as available. Split 2NxnU, its second PU has y = 1,
h_m1 = 2 and ``y AND w_m1`` = 1, and AMVP's ``B1P`` reads (0, 0) of the first
PU, where code 5 would read (3, 0), index 5 above the PU's 2.

Collocated range check
~~~~~~~~~~~~~~~~~~~~~~

The ECO build (patch in ``eco/``, built by ``make eco``) checks the range of
every collocated unit as it is read. The frozen build has no such check. A
unit fails when a component of a list that it uses lies outside -16384 to
16384:

* ``use0`` = 1 and ``mv0_x`` or ``mv0_y`` is outside the range,
* ``use1`` = 1 and ``mv1_x`` or ``mv1_y`` is outside the range.

Both ends are inside, so 16384 and -16384 pass and 16385 and -16385 fail.
Components of an unused list are not checked. A stored unit keeps all 64 MV
bits even for a list that it does not use, and HEVC allows values up to 2^15
there, so such a leftover must not drop a valid uni-predicted candidate.

A unit that fails reads as unavailable: its ``avail`` bit is cleared as it
leaves the store, and the lane that names it is all zeros, like any other
unavailable lane. The check covers both halves and both collocated reads of a
``GATHER``, ``COL_BR`` and ``COL_CTR``. The stored entry itself is not changed,
so every later read of it is checked again. ``GATHER`` keeps its latency of 4
cycles and its busy time of 2. The 1 GHz grade has the check in its RTL and
gives the same results.

The programs see the result through the lane's ``avail`` bit only:

* HEVC merge and AMVP: a failing ``COL_BR`` leaves lane 0 of ``V3``
  unavailable, so the program takes the centre unit (``COL_CTR``, checked in
  its own right) as the temporal candidate. When both fail there is no
  temporal candidate, as when both positions are outside the picture. The
  scaling that follows works on the checked unit, so a scaled MV may still
  lie outside the range.
* AVC temporal direct: a failing ``COL_CTR`` gives zero MVs on both lists,
  as for an intra collocated block. AVC's level limits keep MVs well inside
  the range, so a conforming stream never fails.
* AVC spatial and AV1 read no collocated units and are unchanged.

Example: a stored unit with ``use0`` = 1, ``use1`` = 0, ``mv0`` = (16384,
-16384) and ``mv1`` = (-20000, 0) passes. With ``mv0_x`` = 16385 it fails, and
with ``use1`` = 1 as well it fails on ``mv1_x``.

Vector operations
-----------------

``imm`` bits are named inside each operation. ``rec`` is the copy of the PU
record and CTU record taken at issue. A lane field that no rule sets is
undefined and may show in results and write-back data: the MV and ``ref`` of a
list that the lane does not use, the ``lt`` and ``td`` bits after ``SCALE``,
``lt``, ``col``, ``intra`` and ``td`` of ``SELECT`` amvp and pair results and of
``MEDIAN`` results, ``td`` of scratch entries 0 to 63 for a list that the PU
does not use, and mode bits [31:16] of scratch entries 64 to 127.

Slot A
~~~~~~

``GATHER vd`` (op 1): ``va[24:23]`` is the quad ``q``, ``imm[19:0]`` holds
four position codes, code ``i`` in ``imm[5i+4:5i]``. Lane ``4q + i`` of
``vd`` gets position ``i``. The other lanes of ``vd`` keep their values.

``STORE va`` (op 2): lane 0 of ``va`` is stored for the PU in ``rec``: into
above-row columns ``X0 + x`` to ``X0 + x + w - 1``, left-column rows ``y`` to
``y + h - 1``, above-left entries ``x - (y + h - 1)`` to ``x + w - 1 - y``, the
compressed-MV entries of every 16x16 block whose top-left unit lies in the PU,
and, when the PU covers local row ``S - 3`` or ``S - 5``, the outer-row
entries ``96 + (u div 2)`` or ``112 + (u div 2)`` for every even column ``u``
that it covers.

``SEED`` (op 3), once at each CTU start: above-left entry ``d`` for ``d`` = 1
to ``S - 1`` gets above-row column ``X0 + d - 1``, entry ``-1 - r`` for ``r``
= 0 to ``S - 2`` gets left-column row ``r``, and entry 0 gets the corner
register, each with the availability of its position. The corner register then
gets above-row column ``X0 + S - 1``.

``COLFILL`` (op 4): reads 256 beats from ``COL_BASE + 4096 fill_index`` into
the idle collocated half, beat ``k`` into entry ``k`` (its bits [95:0]). A beat
with RRESP other than OKAY writes an unavailable entry and sets ``STATUS`` bit 3.

``COLSWAP`` (op 5): the idle half becomes the half in use.

``WBFLUSH`` (op 6): writes scratch entries 0 to 63 as 64 beats to ``WB_BASE +
1024 wb_index``, bits [127:96] zero.

``ROWLOAD`` (op 7): reads 32 beats from ``ROW_BASE + 512 row_index`` into
scratch 64 to 95. A beat with RRESP other than OKAY writes an unavailable entry
and sets ``STATUS`` bit 3, as for ``COLFILL``. ``ROWSAVE`` (op 8): writes
scratch 96 to 127 there.

A BRESP other than OKAY sets ``STATUS`` bit 4.

Slot B
~~~~~~

``SCALE vd, va`` (op 1): ``imm[1:0]`` mode (0 spatial, 1 temporal, 2 AVC
direct), ``imm[3:2]`` lists ``L`` (bit 0 list 0, bit 1 list 1), ``imm[4]``
target reference from ``rec`` (1) or 0 (0), ``imm[6:5]`` standard (0 HEVC, 1
AVC, 2 AV1). Lanes that the mode does not apply to are copied.

* Temporal, for lanes with ``col``: for each list ``L`` named, the collocated MV
  is that of list ``L`` if the lane uses it, else that of the other list, with
  its ``td``. It is scaled to ``tb = DIST[L][t]``, where ``t`` is the target
  reference. The lane then uses exactly the lists named, with ``ref`` = ``t``.
* Spatial, for available lanes without ``col`` and one list ``L``: the MV is
  that of list ``L`` if used, else that of the other list. When the two
  distances differ it is scaled with ``td = DIST[list][ref]`` and ``tb =
  DIST[L][t]``. The lane then uses list ``L`` alone with ``ref`` = ``t``.
* AVC direct, for lanes with ``col``: ``mv0`` = the scaled collocated MV,
  ``mv1`` = ``mv0 - mvCol`` modulo 2^16, both lists used with references 0.

A long-term collocated MV, or a ``td`` of 0, is copied without scaling (and in
direct mode gives ``mv1`` = 0). Scaling follows the standard field:

.. code-block:: none

   td, tb clipped to -128..127
   tx   = (16384 + |td| / 2) / td                 (division toward zero)
   HEVC, AV1: f = clip(-4096, 4095, (tb * tx + 32) >> 6)
              mv' = clip(-32768, 32767, sign(f * mv) * ((|f * mv| + 127) >> 8))
   AVC:       f = clip(-1024, 1023, (tb * tx + 32) >> 6)
              mv' = clip(-32768, 32767, (f * mv + 128) >> 8)

``MVDADD vd, va`` (op 2): lane 0 gets ``mvd0`` added to ``mv0`` if it uses list
0, and ``mvd1`` to ``mv1`` if it uses list 1. ``imm[0]`` = 0 wraps modulo 2^16
(HEVC), 1 clips to -32768..32767 (AVC, AV1). Other lanes are copied.

Slot C
~~~~~~

``PRUNE vd, va`` (op 1): the pair mask bit ``k`` enables pair ``(i, j)``, ``i <
j``, in the order (0,1), (0,2) ... (0,7), (1,2) ... (6,7). Lane ``j`` is
dropped when an enabled pair ``(i, j)`` has both lanes available and equal.
With ``imm[0]`` = 1 the weight (``td0``) of a dropped lane is added, saturating
at 255, to the lowest such ``i``. The remaining available lanes move, in order,
to the lowest lanes, and the rest are unavailable.

``SORT vd, va`` (op 2): lanes ``imm[3:0]`` to ``imm[7:4]`` are sorted, stable,
by availability and then by weight, both descending. Other lanes are copied.

``FILLZ vd, va`` (op 3): every unavailable lane below ``imm[3:0]`` becomes
available with zero MVs, using the lists in ``imm[5:4]``. With ``imm[6]`` = 1
both references are the count of lanes filled before it, limited to the number
of references minus one, else 0. The other mode bits of a filled lane, ``td0``
and ``td1`` included, are 0.

``SELECT vd, va, vb`` (op 4): lane 0 of ``vd`` gets, by ``imm[1:0]``:

* 0, merge: lane ``merge_idx`` of ``va``,
* 1, AMVP: list 0 from lane ``mvp0`` of ``va`` and list 1 from lane ``mvp1`` of
  ``vb``, with ``use`` and ``ref`` from ``rec``,
* 2, lane ``imm[5:2]`` of ``va``,
* 3, pair: list 0 from lane 0 of ``va``, list 1 from lane 0 of ``vb``, each with
  its own ``use`` and ``ref``.

An unavailable lane selected gives zero MVs with ``use0`` = 1. The result is
available, and the other lanes of ``vd`` are unavailable.

``CONCAT vd, va, vb`` (op 5): the available lanes of ``va``, then those of
``vb``, in order, cut to ``LANES``.

``MEDIAN vd, va`` (op 6): list ``imm[0]``, target reference ``rec.ref`` of
that list (``imm[1]`` = 0) or the smallest reference used by lanes 0 to 2
(``imm[1]`` = 1, AVC spatial direct). Lanes 0, 1 and 2 of ``va`` are the AVC
neighbours A, B and C; lane 3 (D) replaces C when C is unavailable. A
neighbour that does not use the list, an unavailable one included, has a zero
MV. When B and C are unavailable and A is available, the result is A's MV.
When exactly one neighbour uses the list with the target reference, it is that
neighbour's MV. Otherwise each component is the median of the three. Lane 0 of
``vd`` then uses only that list, with that reference, and the other lanes are
unavailable.

``SEND va`` (op 7): lane 0 of ``va`` goes into the result FIFO with the PU
fields of ``rec``.

``MOVE vd, va`` (op 8) copies, ``CLEAR vd`` (op 9) makes every lane unavailable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``GATHER`` of a column that a ``STORE`` is writing
     - The gather waits until the write-back is done and reads the new value.
   * - ``STORE`` issued behind a ``GATHER``
     - The store waits for the gather's reads and writes after them.
   * - ``COLFILL`` and ``COLSWAP``
     - The swap waits for the fill's last beat.
   * - ``COLFILL`` and ``GATHER``
     - Independent: they use different halves.
   * - scratch write and read of one entry in one cycle
     - Cannot happen: scratch users exclude each other by its busy bit.
   * - two slots of one word with one destination
     - Word error (above).
   * - two words with one destination
     - The later word waits until the earlier result is written.
   * - microcode write while running
     - SLVERR, no change.
   * - record offered while the FIFO is full
     - ``ed_ready`` is low, the beat waits.
   * - result while ``mc_ready`` is low
     - The FIFO fills, then ``SEND`` waits.
