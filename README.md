# Eglantine-MVP

Eglantine-MVP is the microcoded motion vector predictor of one decode core of a
multi-format video decoder SoC. It takes per-PU syntax records from the entropy
decoder, runs a loaded microprogram (HEVC merge and AMVP, AVC median and
direct, the AV1 reference stack) that gathers, scales, prunes and selects
candidates, and sends the final motion vectors to motion compensation. It is
built flat in ASAP7 at 850 MHz, with about 85,000 standard cells and 16 SRAM
macros, and went through one ECO after sign-off: a range check on collocated
MVs. Release 1.1 added a pool of spare gates and HEVC's same-CU partner rules
made on them in metal only, release 1.2 a 1 GHz speed grade (`mvp_fast`) and
release 1.3 a low-power revision of the 850 MHz block (`mvp_lp`), each for the
same slot. Release 1.4 mends two faults of the AVC prediction and counts the
throughput target on a row with half of its PUs AMVP. The mends change the
logic, so the 850 MHz block is laid out anew as revision B0 (`mvp_b0`), and the
grade and the low-power revision are laid out again with them. These three
layouts are what is delivered. Release 1.5 corrects two assertions that failed
after a core reset of the shortest allowed width; the netlists and layouts are
those of release 1.4.

![Revision B0: cells coloured by unit, the spare pool in white, the median unit in green](runs/r19_b0_units.png)

**Release 1.5 is commit 666ee8f.** One `make signoff` from a clean checkout
with an empty build folder (run r20, 1 hour 59 minutes) built the three layouts
and gave SIGNOFF PASS for each, revision B0 first (`signoff/mvp_b0.toml`,
`signoff/mvp_fast.toml`, `signoff/mvp_lp.toml`), with the project's own checks
passing on each. Synthesis gave release 1.4's netlists bit for bit, so the
final DEFs are those of run r19, and each final netlist is equivalent to its
changed RTL. The correction:

- The gather's `a_four_cycles` and the grade's `a_six_stages` were off only
  while `rst` was high, so after a core reset of four or five cycles their
  look-back still reached an issue that the reset had dropped, and they
  failed. They now expect the write-back only when no reset cycle lies in the
  look-back window (`b0/15_reset_window.patch`, `fast/40_reset_window.patch`).
  The core reset run cuts a stream of `GATHER`s and `SCALE`s with 61 resets of
  four and five cycles (`b0/40_reset_bench.patch`) and fails on each
  configuration without the patches (`make b0-reset-bad`, `fast-reset-bad`,
  `lp-reset-bad`).

Release 1.4 (commit c0c3005, run r19) made the mends that the three layouts
carry:

- `MEDIAN` took the MV of a neighbour that does not use the list from the
  stored unit's unused field; H.264 8.4.1.3.2 gives such a neighbour a zero MV.
  The median unit now zeroes it (`b0/10_rtl.patch`, RTL and reference model).
- AVC spatial direct of a direct 8x8 block took the block's own neighbours,
  which the macroblock's earlier sub-macroblocks had overwritten; H.264
  8.4.1.2.2 derives it once per macroblock. The spatial program now gathers
  the macroblock's A, B, C and D at its first PU and takes every direct PU's
  prediction from them (`b0/20_ucode.patch`). The record convention is
  unchanged, and software loads the new program image (`doc/integration.rst`).
- The 1 GHz grade's assertions `a_hold_zero` and `a_unavailable_zero` fired on
  the power-up contents of the collocated hold and capture registers, which
  have no reset. They now check each register once a read has loaded it
  (`fast/30_list_gather.patch`).
- The workload counts the target on a CTU row of 8x8 PUs with half of them
  AMVP, and a faster HEVC program with unchanged results takes that row from
  41.58 to 36.82 cycles per PU at 850 MHz (45.50 to 37.04 on the grade).

Each of the first three mends has a case that fails before it and passes
after it (`make b0-bench-metal` on the metal ECO's sources, `make
fast-power-up-bad` with the old assertions).

Earlier releases stay at their commits: release 1.0 is a181d93, 1.1 dc2e26e,
1.2 d00540a, 1.3 b7bcb33 and 1.4 c0c3005, each signed off in a recorded release
run (r08, r10, r14, r18, r19). The ECO, spare-base and metal-ECO stages and their
configurations stay in the tree outside the build and CI; `make signoff` at
commit b15d652 runs them beside the grade and the low-power revision of
release 1.3.

## Targets and results

Figures name the run (records in `runs/`) that made them; run r20 is commit
666ee8f, the release run of release 1.5, which gave every figure of r19
(release 1.4, commit c0c3005) again, and the figures of earlier layouts are in
their records (r06 to r18). Revision B0 is the RTL of commit 8dbe52b
with the patches of `eco/`, `eco/metal/` and `b0/` on a layout of its own in
the frozen outline. The 1 GHz grade adds the patches of `fast/` and is judged
against its own limits at 1000 ps (`signoff/mvp_fast.limits.toml`). The
low-power revision adds those of `lp/` and is judged against the limits of
`mvp` with a power goal of 52.0 mW (`signoff/mvp_lp.limits.toml`).

| Target | Specification | Revision B0 | 1 GHz grade | Low-power revision |
|---|---|---|---|---|
| Clock, setup | 850 MHz, 1176 ps at SS, 0.63 V, 100 C, 5% OCV | +47.4 ps at SS | +20.6 ps at SS at 1000 ps | +38.7 ps at SS |
| Hold | at SS and FF, 8 ps uncertainty | +9.2 ps at FF, +25.3 ps at SS | +7.7 ps at FF, +23.6 ps at SS | +8.9 ps at FF, +22.9 ps at SS |
| Size | about 50,000 cells (ceiling 100,000) | 84,222 after synthesis, 104,637 placed with scan, tree, repair and hold cells, 1,562 spare gates and 355 ties | 81,059 after synthesis, 101,279 placed with 1,474 spare gates and 335 ties | 82,584 after synthesis, 104,889 placed with 1,452 spare gates and 330 ties |
| Macros | 16 SRAMs | 16 | 16 | 16, each of the 18 clock pins behind its own gate |
| Outline | die at most 47,730 um2, about 1.5:1 | 267.03 x 178.74 um, 47,729 um2; the frozen outline, ports, pins and pin order (frozen check) | the same (frozen check) | the same (frozen check) |
| Starting utilization | 52% | 51.92%, 56.3% after routing | 51.43%, 55.7% after routing | 51.55%, 56.4% after routing |
| SLVT share | at most 35% of cells | 8.5% | 7.8% | 8.1% |
| Throughput | at most 40 cycles per PU at 8 lanes | 36.82 on a CTU row of 8x8 PUs, half of them AMVP (27.16 with merge PUs only) | 37.04 (28.11 with merge PUs only) | 36.82 (27.16 with merge PUs only) |
| Insertion delay | 350 ps on clk, 420 ps on clk_lite | 313.3 ps on clk, 294.3 ps on clk_lite, SS | 300.7 ps on clk, 290.5 ps on clk_lite, SS | 311.3 ps on clk, 284.4 ps on clk_lite, SS, macro pins behind their gates |
| Skew | 80 ps | 54.2 ps on clk, 14.7 ps on clk_lite, SS | 35.1 ps on clk, 9.7 ps on clk_lite, SS | 44.6 ps on clk, 7.2 ps on clk_lite, SS |
| Port registers | within 50 ps of their mean | 20.4 ps, SS | 12.4 ps, SS | 19.5 ps, SS |
| Static IR drop | 3% per rail | 1.78% VDD, 1.69% VSS | 2.08% VDD, 1.99% VSS at 1 GHz macro power | 1.50% VDD, 1.24% VSS |
| Power on the workload | at most 52.0 mW at TT for the low-power revision; no limit for the others | 89.33 mW | 104.85 mW | 48.90 mW, 2.10 of it on the macros' clock pins |
| ECO margin | 100 ps on the collocated read path, ECO area at most 60% | met by the frozen design (176.1 ps, 6.0%, r06); B0 carries the range check, and a spare pool of 1,562 gates and 355 ties in 70 clusters, no cell more than 21.6 um from one | a spare pool of 1,474 gates in 66 clusters | a spare pool of 1,452 gates in 65 clusters |
| Routing and DRC | no overflow, no DRC marker | 0 overflow, 0 router violations, routing and drc pass | 0 overflow, 0 router violations, routing and drc pass | 0 overflow, 0 router violations, routing and drc pass |
| Hold cells | none given | 1,728, 110.0 um2, 651 uW | 1,951, 124.5 um2, 709 uW | 3,276, 215.2 um2, 767 uW |
| Coverage | 90% of lines and branches | 99.94% and 99.86% | 99.94% and 99.86% | 99.94% and 99.85% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (the AXI4-Lite survivor) | 30 of 30, 19 of 20 (the same survivor) | 30 of 30, 19 of 20 (the same survivor) |
| Equivalence | layout netlist equal to its RTL | final netlist EQUIVALENT to B0's RTL | final netlist EQUIVALENT to the grade's RTL | final netlist EQUIVALENT to the revision's RTL |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded | SIGNOFF PASS, recorded | SIGNOFF PASS, recorded |

All figures are from run r20 and equal to those of r19.

## Closed and open

Closed: release 1.5, the three delivered layouts signed off in one recorded
release run from a clean checkout of 666ee8f (r20), with the project's own
checks passing on each. `signoff lock` passes, and `signoff/pending` is empty.
CI (`bash .ci/run`) on a clean clone of e7e630f, which records the release
run: 47 passed, 0 failed, in 10.9 minutes.

Open: nothing that a limit or the pending list holds. The weaknesses below
stay listed.

Weaknesses, listed rather than missed:

- SRAM timing, power and IR figures rest on typical-only abstract views.
- The programs follow z-order availability where the record lacks the
  partition type: AV1's PARTITION_VERT_A (B0 of the bottom-left square, A1 of
  the right half) and blocks 1 and 3 of PARTITION_HORZ_4 (B1).
- The AVC spatial program starts at its first-PU word. A stop and restart in
  the middle of a macroblock would take the macroblock's neighbours for its
  direct PUs from a later partition, so software starts it at a macroblock's
  CTU record.
- The direct 8x8 case covers reference 0 and the bottom-right block of a
  B_8x8 macroblock (also beside the picture's right edge). The smallest
  reference rule of spatial direct and direct blocks at other positions are
  covered only by the random AVC traffic, whose results the model gives.
- The median cases rely on a stored unit keeping the MV of a list that it does
  not use. A program that zeroed unused lists before `STORE` would leave them
  unable to catch the median fault.
- The image must end below word 200, because the testbench loads programs of
  its own from there (release 1.4's ends at 190).
- The bench draws one random generator from several per-clock processes, so a
  seed gives slightly different traffic in the two simulators and after
  changes elsewhere in the bench: the counted row measured 35.64 in the
  four-state simulator and 36.82 in the sign-off bench on the same RTL and
  programs.
- The power-up run (`make power-up`) turns the assertions off while both
  resets are held, and on at their release. From a random start state several
  assertions with a `disable iff` on the reset see a random 0 at edges 1 and 2,
  before the reset reaches their registers.
- The bench's case verdicts do not see the design's assertions. A run in which
  an assertion fails still prints PASS for its cases and fails on the
  simulator's exit status alone (as the short core resets do without their
  patches, r20).
- A `CTRL.run` = 1 write while the sequencer is still stopping starts nothing,
  although CTRL reads 1. The specification states this.
- The sign-off command adds `[power] macro_mw` on top of each macro's Liberty
  power, so IR drop is judged more pessimistically than the requirements
  state. It passes.
- Revision B0 keeps 1,728 hold cells (110.0 um2, 651 uW at the slow corner,
  r19): 525 at SRAM pins, whose abstract models carry a 50 ps hold time while
  the macros' clocks arrive after the launching registers, 383 behind input
  ports (minimum input delay 0 from the registers' mean clock arrival) and 668
  behind other clock gates. None of these causes was removed.
- In revision B0 and the grade the 16 SRAM macros' clocks are not gated, and
  their Liberty models charge every clock edge (about 41 of B0's 89.3 mW on the
  workload). The low-power revision gates them.
- Low-power revision: the microcode's second bank still opens in every cycle
  of branch resolution, although the programs never address it, since the
  target's bank is known too late for a gate's enable.
- Low-power revision: 3,276 hold cells (215.2 um2) in r19's layout, against 1,506 in r18's on the release 1.3 sources: 1,068 at the configuration copy `u_seq/cfg` (38 in r18), launched on `clk_lite` and captured behind the copy's clock gate, 825 at SRAM pins (567 on the microcode write data from the `clk_lite` staging registers, 258 on the scratch write data) and 455 behind input ports. No cause was removed.
- Low-power revision: 558 `clk` flops stay ungated (they load every cycle,
  groups under eight flops, synchronizers and the divider, and `fetch_pc`,
  whose enable holds the branch decision). The tightest new enable was the AXI
  write data gate's, 70.9 ps after the tree, from `m_axi_wready` (r17).
- Low-power revision: the record fields `rec` in the sequencer and the write
  buffer entries `wbuf` in the AXI manager are written from separate gated
  processes, one per field group, which the simulators report as multiple
  driving blocks (a warning; every run and the equivalence proof pass). In
  four-state simulation the gather, STORE, SEED and port gates see an unknown
  enable for a few thousand cycles after power-on, until the microcode capture
  registers first load; results are unchanged.
- `lp/lp.mk` repeats the stage rules of `fast/fast.mk` with the revision's
  folders and stage runner, as `fast/fast.mk` repeats those of `flow/flow.mk`;
  one shared rule set could serve the variants (revision B0 runs the rules of
  `flow/flow.mk` on its own folders).
- `flow/metal.tcl` names the gather's issue registers by their enable-flop
  names, which the revision's gated registers no longer carry, so a metal ECO
  on the revision would need that script adapted.
- The placement region that keeps the collocated registers in the ECO area
  keeps other cells out too (6% density there).
- The flow's own timing reports read a few ps more pessimistic than sign-off's
  own extraction.
- One control mutant survives on the 850 MHz layouts; it is equivalent under
  the AXI4-Lite rule that `WDATA` holds while `WVALID` is high and `WREADY`
  low (r08), so no test was added.
- Gate-level simulation runs only in the sign-off command's two-state
  simulator; the four-state simulator runs the bench on the RTL (in CI and in
  `make signoff`).
- 1 GHz grade: about 590 of its 1,951 hold cells sit at the configuration copy `u_seq/cfg`, launched on `clk_lite` and captured behind the copy's clock gate (r19). In r13's layout, r15 found that every such path would meet hold without its cells in the final extraction (at least 5.8 ps at FF), so the cells answer an earlier stage's estimate; r19's layout was not studied, and the cause is not fixed.
- 1 GHz grade: the scaling unit's second stage and the list unit's select
  path moved by up to 40 ps between placements of the same RTL (r11 to r13).
  The port registers' strips took the port paths out of that noise.
- The `zorder` test can show `A` and `LEFT_0` only as wrongly unavailable,
  since (x - 1, y) always comes before the PU; `LEFT_4` to `LEFT_7` come after
  the PU only in 16-unit CTUs and before it only in 32-unit ones (r16).
- 1 GHz grade: the list unit's 28-bit match register numbers the pairs of
  eight lanes; the grade is built with LANES = 8 only.

## Revision B0 and the earlier layouts

The RTL is frozen at commit 8dbe52b (`rtl/`, unchanged since); the outline
follows from it and is fixed in `flow/settings.tcl`. Every later change is a
patch applied to a copy: `eco/` (the range check), `eco/metal/` (the partner
rules), `b0/` (the AVC repairs, the gather's assertion across a core reset,
the faster HEVC program and the bench), and then `fast/` or `lp/` for the two
variants. `make` still builds the frozen layout (`make gds`), whose outline,
ports, pins and pin order the three delivered layouts keep (the `[frozen]`
table of each configuration).

Revision B0 (`b0/b0.mk`) runs the 850 MHz stages of `flow/flow.mk` on its copy
(`make b0-src`, in `build/b0/src`) into `build/b0/flow`, and the spare pool of
release 1.1 (`flow/spare.tcl`) into `build/b0/final`. `signoff/mvp_b0.toml`
includes the locked `signoff/mvp.limits.toml`.

The ECO (`make eco`), the spare base (`make spare`) and the metal ECO (`make
metal`) were stages on the frozen routed database; their scripts
(`flow/eco.tcl`, `flow/metal.tcl` and the rest), make rules and configurations
(`signoff/mvp.toml`, `mvp_eco.toml`, `mvp_spare.toml`, `mvp_metal.toml`) stay
in the tree, outside `make signoff` and CI, and run at commit b15d652.

## The 1 GHz grade

The grade's RTL changes are patches in `fast/`, applied after those of `b0/`
to a copy of its own (`make fast-src`, in `build/fast/src`). Its layout runs
the stage scripts of `flow/` through `flow/fast/stage.tcl` with
`flow/fast/settings.tcl` and `constraints/fast/mvp_func.sdc`, plus two stages
of its own: the port-register strips (`flow/fast/port_registers.tcl`) and the
clock tree with the SRAM clocks ahead of the registers (`flow/fast/cts.tcl`).
`make fast-trial` builds the trial of the release 1.1 RTL at 1 GHz (run r11).
`signoff/mvp_fast.toml` includes the locked `signoff/mvp_fast.limits.toml` and
keeps ports, pins, pin order and outline against the frozen layout.

## The low-power revision

The revision's RTL changes are patches in `lp/`, applied after those of `b0/`
to a copy of its own (`make lp-src`, in `build/lp/src`): a clock gate in front
of each of the 18 macro clock pins, the microcode bank opened by
`base_addr[8]` outside branch resolution, and 20 register gates in front of
1,008 flops (`doc/interface.rst` describes every gate). Its layout runs the
stage scripts and constraints of `flow/` through `flow/lp/stage.tcl` with
`flow/lp/settings.tcl`, which turns on the tree stage's setting
`macro_clock_gates`: each gate's clock input takes a tap of the register tree,
chosen so that its macro pin lands at the registers' mean arrival, and the gate
drives its pin through a clock buffer. `signoff/mvp_lp.toml` includes the
locked `signoff/mvp_lp.limits.toml` and keeps ports, pins, pin order and
outline against the frozen layout. Trial r17 timed every new gate's enable
before the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the frozen design, one module per file; `rtl/models/` holds the simulation models of the macros and the clock-gate cell |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `ucode/` | microprograms, their assembler and the generated image |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/fast/` the 1 GHz grade's functional SDC |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO, spare, metal ECO and hand-off stages (OpenROAD Tcl) |
| `eco/` | the ECO's patches and make rules; `eco/metal/` those of the partner rules, the spare base and the metal ECO |
| `b0/` | revision B0's patches (RTL, programs, bench) and make rules |
| `fast/` | the 1 GHz grade's RTL patches, make rules and the trial's named paths; `flow/fast/` its settings and stages |
| `lp/` | the low-power revision's RTL patches and make rules; `flow/lp/` its settings and stage runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks and reports |
| `tests/` | inputs of the project's own checks and their bad cases |
| `signoff/` | sign-off configurations of revision B0, the 1 GHz grade, the low-power revision and the earlier layouts, the locked limits, the IR feed points and the open items |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools are those installed on the build machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off.

    make gds            # synthesis to the frozen layout and its GDS (the outline and pins that the others keep)
    make b0             # revision B0's copy, its synthesis, layout with the spare pool and GDS
    make b0-checks      # the project's own checks on revision B0
    make fast           # the 1 GHz grade's copy, its synthesis, layout with the spare pool and GDS
    make fast-checks    # the project's own checks on the 1 GHz grade
    make fast-trial     # the release 1.1 RTL placed at 1 GHz, by path group
    make lp             # the low-power revision's copy, its synthesis, layout with the spare pool and GDS
    make lp-checks      # the project's own checks on the low-power revision
    make lp-enable-paths # the enables of the revision's new clock gates, placed and after the tree
    make handoff        # hand-off views of revision B0, the 1 GHz grade and the low-power revision
    make power-groups   # workload power of revision B0, the grade and the revision by instance group, from their sign-off runs
    make activity       # macro and clock-gate activity of the workload on the RTL, with the flops behind each gate
    make hold-paths     # hold paths of the main hold-cell groups at one corner (HOLD_PATHS_CORNER)
    make signoff        # the three layouts, their sign-off runs and the project's own checks on each
    make ci             # the CI checks

The test command is `bash .ci/run`, which runs `make ci`. On revision B0 it
runs its copy and program image check, the lock, design, bench, coverage and
mutants checks of `signoff`, the flow through global placement, the
floorplan and scan checks, the equivalence proof of the placed netlist, the
scan flush, SLVT share, four-state reset, starting utilization and four-state
bench, the early sign-off check on the placed DEF, the AVC cases failing on
the metal ECO's sources, and the short core resets failing on each
configuration without the patches of its assertions; the floorplan, scan,
SLVT, reset and bench checks each have a bad input that they must fail on (the bench's on two broken
copies of the frozen RTL). For the 1 GHz grade it adds the lock, design and
bench checks of `signoff`, the four-state bench, the flow through global
placement with the equivalence proof and the early sign-off check, the
starting-utilization check and the path-group report, and the power-up from
36 random start states, each with its bad input. For the low-power revision it
adds the same function, bench, placement, equivalence, early and utilization
checks, the check that every macro clock pin is behind its own gate (with B0's
placed layout as its bad input), the enable-path report, and the activity
table's refusal of counts taken on gated macro clocks. `make signoff` (with
`SIGNOFF_ARGS=--record` for a recorded run) rebuilds everything from a clean
checkout and runs, for revision B0, the grade and the low-power revision in
turn, the whole sign-off run and the project's own checks: equivalence, scan
flush, SLVT share, four-state reset and bench, power-up from random start
states, the starting utilization, worst-path reports, the hold-cell count,
and insertion delay, skew and port-register window on the routed database.
