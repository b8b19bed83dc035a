Design review
=============

The implementation plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second time later on the same terms.
Each finding below was worked through a concrete case. The plan and the
specification carry every fix, and the last column names the bench case (the
``CASE`` lines that the testbench prints, in the run ``+test=NAME``) or the run
that covers it. Every named case passes in the bench check at commit 06c6341.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A1, B1 and Col all (12, -4) ref 0. HEVC AMVP keeps [A1, Col] and
       ``mvp_idx`` 1 selects (12, -4); a prune of all pairs drops Col and
       selects (0, 0). AV1 must add a duplicate's weight instead of dropping it.
     - high
     - ``PRUNE`` compares only the pairs of a program-loaded pair mask, and has
       a weight-accumulate mode.
     - ``neighbours``: ``O1_uniform_motion_amvp``, ``O1_uniform_motion_merge``;
       ``av1``: ``review5_av1_program_weights``
   * - O2
     - In a 16x16 quad of 8x8 PUs a, b, c, d, PU d needs a's unit (1, 1), but b
       and c have overwritten the left-column and above-row entries.
     - high
     - Above-left store indexed by ``x - y``, seeded at CTU start and written
       by every PU.
     - ``neighbours``: ``O2_above_left_of_every_PU``, ``O2_hevc_merge_b2``
   * - O3
     - ``PRUNE`` of PU b issues at t and ``GATHER`` of PU c at t + 1 because
       units and memories are free; c reads column 2 before b's MV is stored.
       Likewise ``SCALE V0`` one cycle after ``GATHER V0``.
     - high
     - Pending bits for each vector register and for the neighbour write-back,
       checked at issue.
     - ``neighbours``: ``O3_chain_of_stored_neighbours``; ``hazards``:
       ``O3_dependent_chain_at_full_rate``, ``store_and_gather_order``
   * - O4
     - An AV1 block on the superblock's top row scans rows -3 and -5 of the
       superblock row above, which no store holds; 128x128 superblocks need 32
       left-column entries.
     - high
     - Outer rows of the superblock row above in scratch at 8x8 granularity,
       saved and loaded over AXI4 per superblock; a 32-entry left column. Outer
       rows inside a superblock and outer columns are not kept (a listed
       deviation).
     - ``av1``: ``O4_outer_rows_and_left_column_own_program``,
       ``O4_av1_program_one_superblock_per_row``,
       ``O4_av1_program_two_superblocks_per_row``
   * - O5
     - A 16x16 PU reads B2 at ``x4 - 1`` and B1 at ``x4 + 3``, one bank under a
       ``c mod 4`` map; AVC's B and C collide likewise; the collocated centre
       and bottom-right entries are two reads of one half.
     - medium
     - B2 and D come from the above-left store, columns map to banks as
       ``(c + c div 4) mod 4``, and the two collocated reads take consecutive
       cycles.
     - ``workload``: ``O5_no_bank_conflict`` (``STATUS`` bit 5 stays 0);
       ``hazards``: ``bank_conflict_bit`` (a conflicting gather sets it)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset with 10 R beats and 12 W beats owed: dropping WVALID before
       WLAST and forgetting the bursts makes the next read take the old beats.
     - high
     - The AXI4 manager drains on a core reset alone, and its transaction state
       is reset only at power-on.
     - ``axi_drain``: ``L1_reset_in_a_read_burst``,
       ``L1_reset_in_a_write_burst``, ``L1_swap_after_a_reset_in_a_fill``
   * - L2
     - At power-on the divider is held, so ``clk_lite`` has no edges and the
       Lite handshake outputs keep their power-up values.
     - high
     - Both resets synchronized on ``clk``; the five Lite handshake outputs
       gated by ``lite_live``.
     - ``power_on``: ``L2_lite_outputs_low_in_power_on_reset``; the
       four-state reset run (``make reset-x``)
   * - L3
     - ``ed_ready`` loaded at the second edge after the reset pin falls is
       still 1 when the domain enters reset, so a record is taken and lost.
     - medium
     - Port handshake registers take their reset from the synchronizer's
       output and the rest of the domain one register later; transfers at the
       first three edges after the pin falls are in flight.
     - ``core_reset``: ``L3_core_reset_in_mid_traffic``,
       ``core_reset_first_cycle_access``; ``lite_reset``:
       ``L3_lite_reset_in_an_access``
   * - L4
     - td = 0 has no reciprocal; HEVC and AVC round and clip differently;
       HEVC's MVD add wraps (32,000 + 1,000 gives -32,536) where AVC clips.
     - medium
     - ``SCALE`` and ``MVDADD`` carry a standard field that selects rounding,
       ranges, td = 0, long-term, and wrap or clip.
     - ``neighbours``: ``L4_scaling_and_mvd_limits``
   * - L5
     - Holding AWREADY low for a microcode write while running blocks the
       host's next write, the one that would stop the sequencer.
     - medium
     - Such a write completes at once with SLVERR and changes nothing.
     - ``program_load``: ``L5_write_while_running``
   * - L6
     - Both resets released together: the core leaves reset before the first
       ``clk_lite`` edge resets the Lite registers, and could sample an unknown
       run bit.
     - medium
     - Every Lite-to-core control is held at its reset value while the
       stretched Lite reset lasts; the core starts only on a later run write.
     - ``power_on``: ``L6_release_and_first_cycle_read``,
       ``L6_nothing_before_run``
   * - L7
     - A microcode write during a core reset: the fourth piece completes the
       word, the core-side write is lost, and BRESP says OKAY.
     - medium
     - Writes to the microcode window are not accepted while the core is in
       reset, and get SLVERR while the sequencer runs.
     - ``program_load``: ``L7_core_reset_inside_a_load``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Both microcode macros in R0 side by side put the east macro's pins
       against the west macro's back, 41 um from any register site.
     - high
     - West macro MY, east macro R0, facing one 20 to 25 um channel with the
       next-address logic and capture registers.
     - ``make check-floorplan`` (macro orientation) and the pictures in
       ``runs/``; the branch loop meets timing in r04
   * - B2
     - Four 35 um above-row pairs take 155 to 170 um, more than the 111 um west
       of centre.
     - high
     - The north band spans x from 0 to about 160 um; the microcode, sequencer
       and list group moves to the south-east.
     - ``make check-floorplan`` and the pictures in ``runs/``
   * - B3
     - 370 um from the south-west pin, an RVT tree gives about 390 ps of
       insertion against 350; 130 ``mc_`` registers 80 ps late move the port
       mean and fail the port window.
     - high
     - LVT clock buffers on M5 to M7 with the layer's RC, latency budgets per
       segment, ``mc_`` pins on the southern two thirds of the east edge, all
       port registers within 50 ps of their mean.
     - run r04: insertion 375 ps on ``clk`` (missed, listed open), skew 40 ps,
       port registers within 18.5 ps (``make clock-checks``)
   * - B4
     - With one feed point per bump, the 2.6 W/mm2 over the macro rows gives
       more than 3% drop.
     - medium
     - Bumps on a 40 um pitch per rail, each modelled as the M9 strap segments
       under a 16 um pad, and a grid derived from the 3% budget.
     - run r04: 4.68% on VDD (missed, listed open) and 2.66% on VSS, with
       every bump whose pad reaches the die
   * - B5
     - A cell ceiling of 100,000 admits twice the planned size.
     - medium
     - Not changed: the ceiling allows for synthesis settings, and the size is
       held near 50,000 by choosing ``LANES`` at the first synthesis. The
       estimate at ``LANES`` = 8 rises to 56,000 for the vector registers.
     - run r01 (``runs/r01_first_synthesis.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ``SCALE`` into V1 (six cycles or more), then a one-cycle ``MVDADD``
       into V1 in the next word: without a destination check the older result
       lands last.
     - high
     - Issue also waits for pending destinations, and two slots of one word
       with one destination are a word error.
     - ``hazards``: ``review1_write_after_write``, ``word_errors``
   * - R2
     - An AXI4-Lite reset alone returns the bases to zero while the core runs,
       so the next write-back goes to address 0.
     - high
     - The start command copies the configuration into core registers, and
       the program uses only the copies.
     - ``lite_reset``: ``review2_lite_reset_keeps_configuration``
   * - R3
     - The first PU of a CTU needs the unit at ``(X0 - 1, -1)``, but the CTU to
       the left has already overwritten that above-row column.
     - high
     - ``SEED`` saves column ``X0 + S - 1`` in a corner register before the CTU
       overwrites it; the next CTU seeds its corner from it.
     - ``neighbours``: ``review3_ctu_corner_from_the_row_above``
   * - R4
     - An AV1 16x16 block at column 4 scans columns 4 to 7 and 8: two fall in
       one bank, and one read per bank per PU loses candidates.
     - medium
     - One read per bank per ``GATHER``; AV1 programs issue several gathers.
     - ``av1``: ``review4_distinct_columns_own_program``,
       ``review4_av1_program_b_b1_b0``
   * - R5
     - AV1 sorts the stack by weight; compaction keeps lane order, so index 0
       picks the lighter candidate.
     - medium
     - ``SORT``, a stable sort by weight over a lane range, in the list unit.
     - ``av1``: ``review5_sort_by_weight_own_program``,
       ``review5_av1_program_weights``

ECO: collocated range check
---------------------------

Cases that the range check could get wrong, as settled in the interface and
the plan before the patch was written. The bench cases are in the run
``+test=col_range`` of the ECO's bench, which fails on the frozen RTL (``make
eco-bench-frozen``) and passes on the patched one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A uni-predicted HEVC unit (``use1`` = 0) whose unused ``mv1`` holds a
       leftover of 20000. A check of all 64 MV bits drops a valid candidate.
     - high
     - Only the components of the lists that the unit uses are checked.
     - ``col_range``: ``col_range_unused_lists_kept``, ``col_range_hevc_4``
   * - E2
     - ``mv0_x`` = 16384 and -16384 must be kept and 16385 and -16385 dropped;
       a check on bit 14 alone drops 16384.
     - high
     - A component is outside when ``v[15] != v[14]`` and ``v[15] |
       (v[13:0] != 0)``.
     - ``col_range``: ``col_range_edges_used_lists``,
       ``col_range_probe_both_halves``
   * - E3
     - The bottom-right unit reaches the lanes from the collocated hold
       register one cycle after its read. A check on the centre read path
       alone leaves ``COL_BR`` unchecked, and HEVC's fallback to the centre
       never happens.
     - high
     - The check sits on each half's read data before the hold register, so
       both reads are checked, and the program's ``BRANCH unavail`` takes the
       centre unit.
     - ``col_range``: ``col_range_br_and_ctr_apart``, ``col_range_hevc_0`` to
       ``col_range_hevc_3``
   * - E4
     - The check placed in the RTL after the hold register but in the layout
       before it changes the next state of different registers, and the
       equivalence of the ECO netlist with the patched RTL fails.
     - medium
     - RTL and layout put the check on the same nets, right after the capture
       registers; only the hold register's bit 78 and the lane registers
       change their next state (``eco/10_rtl.patch``).
     - sign-off ``equiv`` and ``make eco-equivalence`` on the ECO layout
   * - E5
     - The check adds a register stage, so ``GATHER`` takes five cycles and
       every program's timing assumptions break.
     - high
     - The check is combinational between the capture registers and their
       loads, inside the 100 ps kept on that path.
     - gather-latency assertion in every bench run; ``make eco-margin`` on the
       frozen layout, ``eco_paths.txt`` of the ECO stage
   * - E6
     - The frozen layout is filled, so the check's cells find no sites, and a
       new placement would move frozen cells.
     - medium
     - The ECO area north of the collocated macros keeps free rows, and the
       ECO stage removes fillers only in the gaps that the new cells take
       there, with every other cell locked.
     - sign-off ``frozen`` (placement kept, no cell moved or removed);
       ``eco_changes.txt`` of the ECO stage
   * - E7
     - Scaling after the check: an edge value that is kept (16384) is scaled
       past the range and must not be dropped afterwards.
     - low
     - The check applies to the stored unit only, not to the scaled result.
     - ``col_range``: ``col_range_hevc_5``

Release 1.1: spare cells and the metal-only ECO
-----------------------------------------------

The release 1.1 plan (a spare pool in the base layers, then the partner rules
as a metal-only ECO) was read against the landed design, and its findings are
S1 to S5. P1 was found while the bench cases were written from the
specification. Cases named ``partner_*`` are in the ``neighbours`` run (or
``+test=partner``); each family runs at CU sizes 16 and 32 and for every
partition mode that it names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 16x16 CU at (0, 0) split Nx2N, second PU at x = 2, w = 2, h = 4, merge
       index 0. With the partner rule on the one A1 code, A1 at (1, 3) becomes
       merge candidate 0, which H.265 forbids. And B1 of the second PU of 2NxN
       at (3, 1) reads as available (index 7 below 8) although merge must drop
       it.
     - high
     - Codes of their own: ``A1P`` (partner rule) for AMVP and AV1 only,
       ``B1M`` (partner dropped) for merge only; merge keeps code 2 for A1.
     - ``partner_hevc_amvp_a1_of_first_pu_*``,
       ``partner_hevc_merge_a1_dropped_*``, ``partner_hevc_merge_b1_dropped_*``;
       ``make metal-bench-eco`` shows them failing on the range-check build
   * - S2
     - A 1.1 patch in ``eco/`` enters the 1.0 ECO's copy, whose layout adds
       only the range check, so equiv, rtl and gatesim of ``mvp_eco.toml``
       fail.
     - high
     - The 1.1 patches live in ``eco/metal/`` and go to their own copy
       (``make metal-src``) after the range check's.
     - ``make signoff``: SIGNOFF PASS for all four configurations (run r10)
   * - S3
     - Spare flops with tied clock pins are unclocked registers in both modes,
       and clocked ones add sinks to the kept tree.
     - high
     - No flops in the pool; a fix that needs state is an all-layer ECO.
     - sign-off ``constrained`` and ``frozen`` of ``mvp_spare.toml``
   * - S4
     - The rule as first written costs about 30 gates in five or more clusters
       30 to 60 um from the availability logic, and a metal-only change cannot
       resize.
     - medium
     - Rules ``x AND h_m1`` and ``y AND w_m1``; the codes resolved as the issue
       registers take the word, where 318 ps are free, not in the availability
       stage (104 ps); clusters at half pitch over control logic with AO22 and
       SLVT copies; slack measured before the pool and after the ECO.
     - ``make gather-slack``; ``metal_slack.txt`` of the metal stage; sign-off
       ``slack`` of ``mvp_metal.toml``
   * - S5
     - AV1's PARTITION_VERT_A bottom-left square reads B0 in the later right
       half as available, and needs the opposite answer under
       PARTITION_SPLIT; AVC was thought affected.
     - medium
     - AVC is out of scope (it reads only A, B, C and D). VERT_A stays a listed
       deviation, and so does the right half's ``A1P``, which reads the upper
       square.
     - ``partner_av1_vert_*``, ``partner_av1_vert_a_right_half_*``; deviation
       lists of ``plan.rst`` and ``integration.rst``
   * - P1
     - 16x16 CU split 2NxnU, second PU at y = 1, AMVP. Its B1 at (3, 0) lies in
       the first PU but in the top-right quarter, index 5 above the PU's 2, so
       code 5 reads it as unavailable, against H.265 clause 6.4.2.
     - high
     - A third code ``B1P``, which reads (x, y-1) of the first PU for the
       second PU of a horizontal split, gathered by HEVC AMVP. AV1 keeps B1,
       since ``B1P`` would break PARTITION_HORZ_A (HORZ_4 listed instead).
     - ``partner_hevc_amvp_b1_kept_*``, ``partner_av1_horz4_later_blocks_*``,
       ``partner_av1_horz_a_lower_half_*``

Release 1.2: the 1 GHz grade
----------------------------

The plan of the 1 GHz grade and its locked limits were read against the
requirements and the landed design, and its findings are G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gather's collocated stage with the range check had +19.4 ps at
       850 MHz (run r07) and its availability stage +92.6 ps, so both fail at
       1 GHz, while the plan kept the check after the capture registers and
       the gather at four cycles.
     - high
     - Every group under 176 ps is listed from a trial; the check moves into
       the SRAM read cycle ahead of the capture registers, the banks of the
       above-row codes are found beside the code decode, and the capture and
       hold registers keep their strip beside the macros.
     - trial r11 (``make fast-trial``); the grade's placed timing and
       sign-off ``slack`` of ``mvp_fast.toml``; assertions ``a_four_cycles``,
       ``a_write_target``, ``a_unavailable_zero`` and ``a_hold_zero``
   * - G2
     - Scaled port budgets (400, 450, 510 and 1000 ps) would relax the
       requirements, and ``m_axi_awready`` was thought to fail under either.
     - high
     - The limits keep 470, 530, 600 and 1175 ps. The trial showed
       ``m_axi_awready`` at +70 ps and ``m_axi_wready`` at -168.9 ps, so the W
       data register is clock gated on its load and the port reaches one gate
       enable; the port registers stand in strips along their pins.
     - sign-off ``sdc`` and ``slack`` of ``mvp_fast.toml`` on the ``m_axi_``
       ports; bench runs ``axi_drain`` and ``backpressure``
   * - G3
     - The starting utilization was dropped as a target, though release 1.1
       started at 51.93% before the range check, the partner rules, a new
       pipeline stage and upsizing at 1 GHz.
     - medium
     - 52% stays a target of the grade, measured in the fixed outline, with
       any excess listed.
     - ``make fast-utilization`` on the grade's floorplan (and its bad case)
   * - G4
     - The plan said no multicycle path, but the five AXI4-Lite handshake
       outputs, gated by the ``clk`` register ``lite_live``, need two cycles;
       single-cycle timing fails them by about 130 ps.
     - medium
     - The grade carries the 850 MHz exception with its reason and assertion,
       and adds none.
     - sign-off ``exceptions`` and ``sdc`` of ``mvp_fast.toml``; assertion
       ``a_live_at_lite_edge`` in every bench run
   * - G5
     - The plan tapped the handshake reset from the synchronizer's first
       stage, which breaks the synchronizer's structure.
     - medium
     - The design taps the synchronizer's output, with three edges in flight,
       as in release 1.1.
     - sign-off ``crossings`` of ``mvp_fast.toml``; bench runs ``core_reset``
       and ``lite_reset``

After release 1.2: the bench
----------------------------

The grade's mutant draw (r13) found a line of release 1.1 that no bench run
reached, M1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The z-order comparison of the left column in the gather's code
       availability, inverted for ``LEFT_4`` alone, passed every bench run; so
       did the inversions for ``LEFT_1`` to ``LEFT_7``. A PU (8, 0) of 8x8 units
       in a 16-unit CTU would then read (7, 8), which comes after it, from the
       left-column store.
     - medium
     - The bench's ``zorder`` test, run in the ``neighbours`` run after a second
       power-on: PUs whose ``A0``, ``A1``, ``A`` and ``LEFT_k`` lie before and
       after them, with painted neighbours whose MVs change the result, in the
       HEVC, AV1 and AVC programs and the bench's own stack program.
     - ``zorder_hevc_program``, ``zorder_av1_program``,
       ``zorder_av1_own_program_ctu_16``, ``zorder_av1_own_program_ctu_32``,
       ``zorder_avc_program``; ``make bench-zorder-bad``; the grade's draw in
       run r16

Release 1.3: the low-power revision
-----------------------------------

The plan of the low-power revision ``mvp_lp`` and its locked limits were
reviewed against the requirements and the landed design. Five findings, P1 to
P5, were taken into the plan, the limits and the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage takes every macro clock pin off the clock and hangs it
       on a buffer of its own on the free-running tree. A gate in front of
       ``u_seq/u_ucode0/u_macro`` would be left driving nothing, the pin would
       be back on the free-running clock, and power would stay at about
       88.7 mW.
     - high
     - The tree stage's setting ``macro_clock_gates`` (on in
       ``flow/lp/settings.tcl`` only): each pin stays behind its gate, the gate's
       clock input comes off the clock and takes the tap, and the gate drives
       the pin through a clock buffer. The stage stops on a pin that is not
       driven by a gate of its own.
     - ``make lp-macro-gates`` on the final layout (18 of 18 pins behind their
       own gates, r18) and ``lp-macro-gates-bad`` (fails on the frozen design's
       placed layout, 18 of 18 pins on the clock net); the frozen layout's
       tree stage rebuilt byte for byte, and the five released DEFs rebuilt
       unchanged in the release run r18
   * - P2
     - A bare ICGx2 into a 25 fF macro clock pin gives about 86 ps of slew at
       TT against sign-off's 60 ps, and about 34 ps more delay than the
       BUFx6f of the released layouts.
     - medium
     - Gate, then a BUFx6f beside it, then the pin. The tap is chosen with the
       arrival at the pin, both delays counted, against the registers' mean.
     - sign-off's electrical and clocks items on the revision (r18); the clock
       checks' insertion and skew with the macro pins behind their gates (r18)
   * - P3
     - With ideal clocks a gate's clock pin and its macro's are both at 0, so
       an enable looks better than in the layout, where the gate leads by its
       own and its buffer's delay. Taking the bank bit from ``taken ?
       target_q : base_addr`` would put the branch decision on the microcode
       gates' enables.
     - medium
     - The bank enable uses ``resolving`` and ``base_addr[8]``, never
       ``taken``. The trial gives each new gate's clock pin a latency of
       -50 ps at placement and is timed again after the tree.
     - the enable-path report of trial r17 (every new gate, at placement and
       after the tree); sign-off's timing on the revision (r18)
   * - P4
     - A goal of 55 mW would pass with the microcode pair, one scratch
       register file or two above-row macros left ungated.
     - medium
     - The locked goal is 52.0 mW, which one ungated macro clock pin
       (2.29 mW) breaks.
     - sign-off's power goal on the revision (r18)
   * - P5
     - The activity counters count on the macros' own clock pins. Behind the
       gates every counted edge is an access, so every macro would read 0%
       idle and a register file's writes would be lost on ``rclk``, while the
       table still passed.
     - medium
     - For a design with gated macro clocks the counters count on the
       wrappers' free-running ``clk``, both register-file ports on it, and the
       table checks that each pin pulses on exactly its accessed cycles.
     - ``make activity`` on the revision (r18); ``make activity-gated-bad``
       (counts on the gated pins, and gates open after reads, both refused)

Release 1.4: the AVC repair and revision B0
-------------------------------------------

Four faults were found in the function and the checks of release 1.3, each
with the failing case below. The fixes changed the logic of every delivered
layout, so the 850 MHz block was laid out anew as revision B0, and the grade
and the low-power revision were laid out again on the same RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - AVC spatial program, one macroblock per CTU, two references: the first
       macroblock uses list 1 only with MV (100, 50), the second list 0 only,
       the third list 1 only on reference 0. Its list-1 predictor took
       (100, 50), the second macroblock's unused list-1 field, where H.264
       8.4.1.3.2 gives mvL1A = 0.
     - high
     - ``MEDIAN`` zeroes the vector of a neighbour that does not use the list
       (``b0/10_rtl.patch``, and the reference model).
     - ``avc``: ``avc_median_a_without_list``,
       ``avc_median_c_without_list_spatial``,
       ``avc_median_c_without_list_temporal``; ``make b0-bench-metal``
   * - B2
     - A B_8x8 macroblock whose sub-macroblock 3 is direct 8x8: the direct
       block took the median of its own 8x8 neighbours, which the first three
       sub-macroblocks had just stored, (2600, 33) where the macroblock's A, B
       and C give (300, 30) (H.264 8.4.1.2.2).
     - high
     - The spatial program gathers the macroblock's A, B, C and D into V3 at
       its first PU, and every direct PU takes ``MEDIAN`` from V3
       (``b0/20_ucode.patch``). The record convention is unchanged.
     - ``avc``: ``avc_direct_8x8_spatial``; ``make b0-bench-metal``
   * - B3
     - 1 GHz grade, both resets low for 8 to 47 cycles from a random start
       state: ``a_hold_zero`` and ``a_unavailable_zero`` fired on the power-up
       contents of the collocated hold and capture registers, which have no
       reset, in 27 of 36 start states.
     - low
     - Each register is checked only once a read has loaded it
       (``fast/30_list_gather.patch``). The function does not change.
     - ``make fast-power-up`` (36 of 36 start states) and
       ``make fast-power-up-bad`` (27 of 36 fail with the old assertions)
   * - B4
     - The throughput target was counted on a row of merge PUs alone (29.93
       cycles per PU), while a CTU of small partitions as an HEVC decoder
       sends it holds AMVP PUs too; the row with half of them AMVP took 41.58
       (45.50 on the grade).
     - medium
     - The workload counts the half-AMVP row. The HEVC program overlaps its
       gathers, builds the merge zero fill early and takes no jump on its
       common paths, with results unchanged.
     - sign-off's goal ``cycles_per_pu_at_8_lanes`` on the three layouts
       (36.82, 37.04 and 36.82, r19)
