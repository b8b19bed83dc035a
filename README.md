# Eglantine-MVP

Eglantine-MVP is the microcoded motion vector predictor of one decode core of a
multi-format video decoder SoC. It takes per-PU syntax records from the entropy
decoder, runs a loaded microprogram (HEVC merge and AMVP, AVC median and
direct, the AV1 reference stack) that gathers, scales, prunes and selects
candidates, and sends the final motion vectors to motion compensation. It is
built flat in ASAP7 at 850 MHz, with about 85,000 standard cells and 16 SRAM
macros, and went through one ECO after sign-off: a range check on collocated
MVs. Release 1.1 adds a pool of spare gates in the base layers and one fix made
on them in metal only: HEVC's same-CU partner rules. Release 1.2 adds a 1 GHz
speed grade, `mvp_fast`, for the same slot: the function of release 1.1 with
its own RTL changes, layout and sign-off. Release 1.3 adds a low-power
revision of the 850 MHz block, `mvp_lp`, for the same slot: the function of
release 1.1 with its macro clocks and large register groups behind clock
gates, on a layout of its own, signed off at 48.2 mW on the workload.

![Metal ECO layout: cells coloured by unit, the spare pool in white, the spares that the fix uses in green](runs/r09_metal_units.png)

**Release 1.0 is commit a181d93.** One `make signoff` from a clean checkout with
an empty build folder (run r08) rebuilt the frozen design and the ECO and gave
SIGNOFF PASS for both, `signoff/mvp.toml` and `signoff/mvp_eco.toml`, with the
project's own checks passing on each. Figures on the SRAMs rest on their
typical-only abstract models and are estimates.

**Release 1.1 is commit dc2e26e.** One `make signoff` from a clean checkout of
it with an empty build folder (run r10, 3 hours 28 minutes) rebuilt all four
layouts, each identical to its earlier build, and gave SIGNOFF PASS for each:
the frozen design, the ECO, the spare base and the metal ECO
(`signoff/mvp.toml`, `signoff/mvp_eco.toml`, `signoff/mvp_spare.toml`,
`signoff/mvp_metal.toml`), with the project's own checks passing on each. CI
on a clean clone of dc2e26e passed (22 passed, 0 failed).

**Release 1.2 is commit d00540a.** One `make signoff` from a clean checkout of
it with an empty build folder (run r14, 2 hours 38 minutes) rebuilt all five
layouts, each identical to its earlier build, and gave SIGNOFF PASS for each:
the four layouts of release 1.1 and the 1 GHz grade (`signoff/mvp_fast.toml`,
29 passed), with the project's own checks passing on each. `make handoff`
then wrote the hand-off views of the metal ECO layout and of the grade. CI on a
clean clone of d00540a passed (31 passed, 0 failed).

**Release 1.3 is commit b7bcb33.** One `make signoff` from a clean checkout
of it with an empty build folder (run r18, 3 hours 8 minutes) rebuilt all six layouts
and gave SIGNOFF PASS for each, the low-power revision first
(`signoff/mvp_lp.toml`, 29 passed, 48.2 mW on the workload against
its goal of 52.0 mW), then the five layouts of release 1.2, each identical to
its earlier build, with the project's own checks passing on each. `make
handoff` then wrote the views of the metal ECO layout, the grade and the
revision. CI on a clean clone of 514a684, whose code and checks the release
commit carries, passed (44 passed, 0 failed, in 10.6 minutes), and so did a
clean clone of b66ef62, which records the release run (44 passed, 0 failed, in
9.0 minutes), and of 11a9a87 (44 passed, 0 failed, in 9.0 minutes).

**After release 1.2** the bench has a `zorder` test for the gather's left-column
availability, which catches the grade's surviving mutant and every inversion of
that comparison; sign-off's function group passes with it on all five
configurations (run r16). Run r15 reports where the tape-out layout's workload
power and the 850 MHz layouts' hold cells go. No layout changed: the five final
DEFs are those of release 1.2.

## Targets and results

Figures name the run (records in `runs/`) that made them: run r06 is commit
e2a4854, runs r07 and r08 are commit a181d93, run r09 is commit a53ec5a, run r10 is commit dc2e26e, runs r11 to r13 are commits d64cbaf to ae0858b, run r14 is commit d00540a, run r15 is commit 192b964 (on r14's reports), run r16 is commit c0791ff, run r17 is commit 5905b3c, run r18 is commit b7bcb33. The
frozen design is the RTL of commit 8dbe52b on the flow of commit e2a4854; the
ECO is that layout with the patches of `eco/`; the spare base is the ECO layout
with the spare pool; the metal ECO is the spare base with the partner rules of
`eco/metal/` made on its spares. The 1 GHz grade is the RTL with the patches of
`fast/` on its own layout in the same outline, judged against its own limits at
1000 ps (`signoff/mvp_fast.limits.toml`). The low-power revision is the metal
ECO's RTL with the patches of `lp/` on its own layout in the same outline,
judged against the limits of `mvp` with a power goal of 52.0 mW
(`signoff/mvp_lp.limits.toml`).

| Target | Specification | Frozen design | ECO | Spare base | Metal ECO | 1 GHz grade | Low-power revision |
|---|---|---|---|---|---|---|---|
| Clock, setup | 850 MHz, 1176 ps at SS, 0.63 V, 100 C, 5% OCV | +28.5 ps at SS (r06, e2a4854; the same in r08, a181d93, and r10, dc2e26e) | +28.5 ps at SS, the changed paths more (+19.4 ps in the flow's own timing) (r08, a181d93; r10) | +28.5 ps at SS (r09; r10, dc2e26e) | +28.5 ps at SS (r10, dc2e26e); the changed paths +36.2 ps in the flow's timing (r09, r10) | +44.1 ps at SS at 1000 ps (r13); placed +2.4 ps with ideal clocks (r11 trial: -168.9 ps) | +20.4 ps at SS (r18); placed -29.6 ps with ideal clocks (r17 trial) |
| Hold | at SS and FF, 8 ps uncertainty | +8.9 ps at FF, +25.3 ps at SS (r06) | +8.9 ps at FF, +26.0 ps at SS (r08) | +8.9 ps at FF, +26.0 ps at SS (r09, r10) | +8.9 ps at FF, +26.0 ps at SS (r10) | +8.9 ps at FF, +24.5 ps at SS (r13) | +8.3 ps at FF, +23.5 ps at SS (r18) |
| Size | about 50,000 cells (ceiling 100,000) | 84,812 after synthesis, 103,777 placed with scan, tree, repair and hold cells (r06) | 84,184 after synthesis, 103,959 placed (182 added, r07) | 105,660 placed: 1,386 spare gates and 315 ties added (r09) | 84,085 after synthesis of the patched RTL (84,069 by sign-off's count), 105,660 placed, none added (r09, r10) | 81,371 after synthesis, 102,079 placed with 1,408 spare gates and 320 ties (r13) | 82,221 after synthesis, 102,121 placed with scan, tree, repair, hold cells and 1,430 spare gates and 325 ties (r18) |
| Macros | 16 SRAMs | 16 | 16 | 16 | 16 | 16 (r13) | 16, each of the 18 clock pins behind its own gate (r18) |
| Outline | die at most 47,730 um2, about 1.5:1 | 267.03 x 178.74 um, 47,729 um2 (r06) | unchanged, pins and placement kept (frozen check, r08) | unchanged, pins and placement kept (frozen check, r09) | unchanged, pins, base layers and M8 and M9 kept (frozen check, r09) | the frozen outline, ports, pins and pin order (frozen check, r13) | the frozen outline, ports, pins and pin order (frozen check, r18) |
| Starting utilization | 52% | 51.93%, 55.9% after routing (r06) | 56.0% after the ECO (r07) | 56.3% (r09) | 56.3% (r09) | 51.44%, 55.8% after routing (r13) | 51.55%, 55.6% after routing (r17, r18) |
| SLVT share | at most 35% of cells | 8.6% routed (r06) | 8.9% (r07) | 9.2% (r09) | 9.2% (r09) | 8.9% (r13) | 7.6% (r18) |
| Throughput | at most 40 cycles per PU at 8 lanes | 29.93 on a CTU row of 8x8 merge PUs (r06) | 29.93, unchanged (r08) | 29.93 (r09) | 29.93, every program unchanged (r09) | 31.02 (45.50 with half AMVP PUs, r13) | 29.93, every program unchanged (r18) |
| Insertion delay | 350 ps on clk, 420 ps on clk_lite | 296.9 ps on clk, 274.5 ps on clk_lite, SS (r06) | 296.8 ps and 274.5 ps (r07) | 296.8 ps and 274.5 ps (r09) | 297.1 ps and 274.7 ps (r09) | 344.1 ps on clk, 315.7 ps on clk_lite, SS (r13) | 331.3 ps on clk, 305.1 ps on clk_lite, SS, macro pins behind their gates (r18) |
| Skew | 80 ps | 40.6 ps on clk, 11.1 ps on clk_lite, SS (r06) | 40.6 ps and 11.1 ps (r07) | 40.6 ps and 11.1 ps (r09) | 40.6 ps and 11.1 ps (r09) | 54.8 ps on clk, 9.9 ps on clk_lite, SS (r13) | 46.4 ps on clk, 12.3 ps on clk_lite, SS (r18) |
| Port registers | within 50 ps of their mean | 16.7 ps, SS (r06) | 16.7 ps (r07) | 16.7 ps (r09) | 16.6 ps (r09) | 11.6 ps, SS (r13) | 15.1 ps, SS (r18) |
| Static IR drop | 3% per rail | 1.77% VDD, 1.69% VSS (r06) | 1.77% VDD, 1.69% VSS (r08) | 1.77% VDD, 1.69% VSS (r09, r10) | 1.77% VDD, 1.69% VSS (r10) | 2.08% VDD, 1.99% VSS at 1 GHz macro power (r13) | 1.33% VDD, 1.35% VSS (r18) |
| Power on the workload | at most 52.0 mW at TT for the low-power revision; no limit for the others | 88.68 mW (r14) | 88.69 mW (r14) | 88.69 mW (r14) | 88.70 mW, 41.17 of it on the macros' clock pins (r14, r15) | 104.34 mW (r13, r14) | 48.23 mW, 1.97 of it on the macros' clock pins (r18) |
| Routing and DRC | no overflow, no DRC marker | 0 overflow, 0 router violations (r06) | 0 markers after the ECO's incremental route (r07), routing and drc pass (r08) | 0 markers after the tie nets' route, routing and drc pass (r09) | 0 markers after the incremental route (r09), routing and drc pass (r10) | 0 overflow, 0 markers, routing and drc pass (r13) | 0 overflow, 0 markers, routing and drc pass (r18) |
| ECO margin | 100 ps on the collocated read path, ECO area at most 60% | 176.1 ps, 6.0% (r06) | +19.4 ps left on the changed paths (r07) | 62 clusters, no cell more than 21.9 um from one (r09) | +36.2 ps setup at SS, +110.5 ps hold at FF on the changed paths, slew 316.8 ps at worst (r09, r10); 318.3 ps in sign-off (limit 320, r10) | not a target of the grade; the spare pool as in release 1.1 (r13) | not a target of the revision; the spare pool as in release 1.1 (r18) |
| Hold cells | none given | 2,171 (9,235 in r05) | 2,171 (r07) | 2,171 (r09) | 2,171 (r09) | 2,137, 132.4 um2, 783.5 uW (r13) | 1,506, 102.1 um2, 586.8 uW (r18) |
| Coverage | 90% of lines and branches | 99.94% and 99.86% (r06; r16) | 99.94% and 99.86% (r08; r16) | 99.94% and 99.86% (r09, r10; r16) | 99.94% and 99.86% (r10; r16) | 99.94% and 99.86% (r13; r16) | 99.94% and 99.85% (r18) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (r06); 30 of 30, 19 of 20 with the AXI4-Lite survivor (r16) | 30 of 30, 19 of 20 (the survivor is equivalent under the AXI4-Lite rules, r08); 30 of 30, 20 of 20 (r16) | 30 of 30, 19 of 20 (the same survivor, r09, r10, r16) | 30 of 30, 19 of 20 (the same survivor, r10, r16) | 29 of 30, 19 of 20 (r13); 30 of 30, 19 of 20, the z-order mutant caught (r16) | 30 of 30, 19 of 20, the same AXI4-Lite survivor (r18) |
| Equivalence | ECO netlist equal to the patched RTL | placed netlist equal to the RTL (r06) | EQUIVALENT (r07, r08) | EQUIVALENT to the ECO's RTL (r09) | EQUIVALENT to the RTL with the partner rules (r09) | placed and final netlists EQUIVALENT to the grade's RTL (r13) | placed and final netlists EQUIVALENT to the revision's RTL (r18) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r06, e2a4854; r08, a181d93; r10, dc2e26e; r14, d00540a) | SIGNOFF PASS (r08, a181d93; r10, dc2e26e; r14, d00540a) | SIGNOFF PASS, recorded (r09, a53ec5a; r10, dc2e26e; r14, d00540a) | SIGNOFF PASS, recorded (r10, dc2e26e; r14, d00540a) | SIGNOFF PASS, recorded (r13, ae0858b; r14, d00540a) | SIGNOFF PASS, recorded (r18, b7bcb33) |

## Closed and open

Closed: release 1.0, the frozen design and the ECO, signed off in one release
run (r08). Release 1.1: all four layouts signed off in one recorded release
run from a clean checkout of dc2e26e (r10), each identical to its earlier
build (final DEF md5 f1ad5561, 7393653b, 9b82cd3b and e3b11912), with the
project's own checks passing on each; the hand-off views are built by `make
handoff` from the metal ECO layout. `signoff/pending` is empty. CI on a clean
clone of dc2e26e: 22 passed, 0 failed, in 9.6 minutes.

CI on the release 1.0 commit itself failed its floorplan check: the checker's
trace of the scan chains stopped at a clock-cell inverter that repair had put
on a chain link. Commit 5e7a31e fixes the checker and changes nothing that
`make signoff` builds or judges; CI passes from there on (run r08).

Release 1.2: all five layouts signed off in one recorded release run from a
clean checkout of d00540a (r14), each identical to its earlier build (final
DEF md5 f1ad5561, 7393653b, 9b82cd3b, e3b11912 and, for the 1 GHz grade,
00d9c1c4), with the project's own checks passing on each: for the grade its
final netlist EQUIVALENT to its RTL, the scan flush, SLVT share, four-state
reset and bench, starting utilization (51.44% against 52%) and the clock
checks. The grade's recorded figures equal those of r13 (setup +44.1 ps at
SS, hold +8.9 ps at FF, 104.3 mW, 31.02 cycles per PU). `make handoff` writes
the grade's views into `build/handoff_fast` (mean clock arrival 314.8 ps at SS
and 211.4 ps at FF) beside the metal ECO's. `signoff lock` passes with the
release's locked files, and `signoff/pending` is empty. CI on a clean clone of
d00540a: 31 passed, 0 failed, in 8.8 minutes.

After release 1.2: the grade's surviving mutant, the inverted z-order
comparison of `LEFT_4` in the gather's left-column availability, is caught by
the bench's new `zorder` test, which passes on all four builds in both
simulators; sign-off's function group, recorded for each of the five
configurations at commit c0791ff, caught 30 of 30 mutants in every draw and
19 or 20 of 20 in control logic, the survivor being the equivalent AXI4-Lite
one, with 99.94% of lines and 99.86% of branches covered (r16). The power and hold-cell reports of run r15 are committed as
a run record. `make` still rebuilds the five final DEFs unchanged, `signoff
lock` passes, and CI on a clean clone of bd4fa91 passed (32 passed, 0 failed, in
7.6 minutes).

Release 1.3: all six layouts signed off in one recorded release run from a
clean checkout of b7bcb33 (r18), the low-power revision first: SIGNOFF PASS
at 48.2 mW on the workload (the tape-out takes 88.7 mW), setup +20.4 ps
at SS, hold +8.3 ps at FF and +23.5 ps at SS, static IR drop 1.33% on VDD and
1.35% on VSS, with the project's own checks
passing on it: final netlist EQUIVALENT to its RTL, scan flush, SLVT share
(7.6%), four-state reset and bench (12 of 12), starting utilization (51.55%
against 52%), all 18 macro clock pins behind their own gates, and clk
insertion 331.3 ps, skew 46.4 ps and port registers within 15.1 ps at SS with
the macro pins behind their gates. The five released layouts rebuilt to the
same final DEFs (f1ad5561, 7393653b, 9b82cd3b, e3b11912 and 00d9c1c4) and
passed as before. The workload's macro clock pins pulse on 4.75% of the
free-running edges, each exactly on its accessed cycles (`make activity`).
`signoff lock` passes, and `signoff/pending` is empty.

Open: nothing that a limit or the pending list holds. The weaknesses below
stay listed.

Weaknesses, listed rather than missed:

- SRAM timing, power and IR figures rest on typical-only abstract views.
- The programs follow z-order availability where the record lacks the
  partition type: AV1's PARTITION_VERT_A (B0 of the bottom-left square, A1 of
  the right half) and blocks 1 and 3 of PARTITION_HORZ_4 (B1). The release 1.0
  programs keep the HEVC partner faults that release 1.1 mends.
- The metal ECO's changed paths meet setup by 36.2 ps at SS, and its worst
  slew is 318.3 ps against the limit of 320 in sign-off's extraction (316.8 ps
  in the flow's, r10): the code bits' nets now drive five or six spares from
  the x1 cells that drove one multiplexer pin, which no metal-only change can
  resize. A further metal ECO on these nets has almost no slew left.
- The bench draws one random generator from several per-clock processes, so a
  seed gives slightly different traffic in the two simulators (cycles per PU
  differ by up to 1%).
- A `CTRL.run` = 1 write while the sequencer is still stopping starts nothing,
  although CTRL reads 1. The specification states this.
- The sign-off command adds `[power] macro_mw` on top of each macro's Liberty
  power, so IR drop is judged more pessimistically than the requirements
  state. It passes.
- The 850 MHz layouts keep 2,171 hold cells (141.8 um2, 13 uW on the
  workload). Their causes were found in r15 and none was removed: 798 sit at
  SRAM pins, whose abstract models carry a 50 ps hold time (55 ps with the
  SDC's derate) while the macros' clocks arrive 30 to 50 ps after the launching
  registers; 467 sit behind input ports, whose minimum delay is 0 from the
  registers' mean clock arrival; 206 sit at the configuration copy `u_seq/cfg`,
  whose paths the final extraction passes without them (at least 18.4 ps at
  FF).
- In the five released layouts the 16 SRAM macros' clocks are not gated, and
  their Liberty models charge every clock edge: 41.2 of the metal ECO's 88.7 mW
  on the workload, while the macros are idle 67 to 98% of cycles (r15). The
  low-power revision gates them (48.2 mW, r18); the released layouts stay as
  they are.
- Low-power revision: the microcode's second bank still opens in every cycle
  of branch resolution (12,977 of the workload's 166,976 cycles), although the
  workload's programs never address it, since the target's bank is known too
  late for a gate's enable.
- Low-power revision: 1,506 hold cells (102.1 um2), against the tape-out's
  2,171. 658 sit at SRAM pins: the taps put the macro pins at the registers'
  mean, and a lead would move the hold cells to the capture registers, whose
  read data meets hold by only 10.6 ps at FF. 219 sit behind input ports (min
  input delay 0), 379 behind other clock gates (38 of them at `u_mem/port_base`
  from the configuration copy `u_seq/cfg`). No cause was removed.
- Low-power revision: 558 `clk` flops stay ungated (they load every cycle,
  groups under eight flops, synchronizers and the divider, and `fetch_pc`,
  whose enable holds the branch decision). The tightest new enable is the AXI
  write data gate's, 70.9 ps after the tree, from `m_axi_wready` (r17).
- Low-power revision: the record fields `rec` in the sequencer and the write
  buffer entries `wbuf` in the AXI manager are written from separate gated
  processes, one per field group, which the simulators report as multiple
  driving blocks (a warning; every run and the equivalence proof pass). In four-state
  simulation the gather, STORE, SEED and port gates see an unknown enable for
  about 9,700 cycles after power-on, until the microcode capture registers
  first load; results are unchanged.
- `lp/lp.mk` repeats the stage rules of `fast/fast.mk` with the revision's
  folders and stage runner, as `fast/fast.mk` repeats those of `flow/flow.mk`;
  one shared rule set could serve the variants.
- `flow/metal.tcl` names the gather's issue registers by their enable-flop
  names, which the revision's gated registers no longer carry, so a metal ECO
  on the revision would need that script adapted.
- The placement region that keeps the collocated registers in the ECO area
  keeps other cells out too (6% density there).
- The flow's own timing reports read a few ps more pessimistic than sign-off's
  own extraction.
- One control mutant survives in the ECO's, the spare base's and the metal
  ECO's runs; it is equivalent under the AXI4-Lite rule that `WDATA` holds
  while `WVALID` is high and `WREADY` low (r08), so no test was added.
- Gate-level simulation runs only in the sign-off command's two-state
  simulator; the four-state simulator runs the bench on the RTL (in CI and in
  `make signoff`).
- 1 GHz grade: 918 of its 2,137 hold cells sit at the configuration copy
  `u_seq/cfg`, launched on `clk_lite` and captured behind the copy's clock
  gate. Its branch arrives at the `clk_lite` registers' mean at SS, but each
  path is a flop and an inverter, so the spread between leaves (up to 30 ps at
  FF) was taken to need hold cells; that cause is not fixed. Run r15 found that
  in the final extraction every one of these paths would meet hold without its
  cells (at least 5.8 ps at FF and 36.6 ps at SS), so the cells answer an
  earlier stage's estimate rather than the routed timing.
  Aiming the SRAM clocks 15 ps ahead of the registers took the SRAM class from
  611 to 327 cells; a 30 ps aim took the total to 1,157 but put insertion and
  skew at their limits (r13).
- 1 GHz grade: clk insertion is 344.1 ps against 350 at SS in the project's
  own clock check (the scratch register file's clock pin is the last sink), a
  margin of 5.9 ps (r13).
- 1 GHz grade: the scaling unit's second stage and the list unit's select
  path moved by up to 40 ps between placements of the same RTL. The port
  registers' strips took the port paths out of that noise.
- The `zorder` test can show `A` and `LEFT_0` only as wrongly unavailable,
  since (x - 1, y) always comes before the PU; `LEFT_4` to `LEFT_7` come after
  the PU only in 16-unit CTUs and before it only in 32-unit ones (r16).
- 1 GHz grade: the list unit's 28-bit match register numbers the pairs of
  eight lanes; the grade is built with LANES = 8 only.
- 1 GHz grade: `SCALE` takes one more cycle, so HEVC AMVP and AV1 take about
  three cycles more per PU than at 850 MHz (57.59 and 67.52, r13); every
  program is still faster in time.

## RTL freeze, the ECO and release 1.1

The RTL is frozen at commit 8dbe52b (`rtl/`, unchanged since); the outline
follows from it and is fixed in `flow/settings.tcl`. The ECO leaves the frozen
RTL and scripts as they are, so that `make` rebuilds the frozen database: its
RTL, model and bench changes are patches in `eco/` that `make eco-src` applies
to a copy, and `make eco` synthesizes the copy and runs the ECO stage on the
frozen routed database. `signoff/mvp_eco.toml` includes the same locked
limits and adds a `[frozen]` table against the frozen layout.

Release 1.1 leaves both as they are too. `make spare` adds the spare pool to
the ECO's routed database (`flow/spare.tcl`), and `make metal` applies the
partner rules' patches in `eco/metal/` after the range check's to a copy of
its own (`build/metal/src`), synthesizes it, and maps the fix onto spares of
the spare base in metal only (`flow/metal.tcl`). `signoff/mvp_spare.toml`
freezes the ECO layout's placement, and `signoff/mvp_metal.toml` freezes the
spare base's base layers and its M8 and M9 power grid.

## The 1 GHz grade

The grade leaves the 850 MHz RTL, patches, constraints, scripts and
configurations as they are, so that `make` rebuilds the four released layouts
to the same final DEFs. Its RTL changes are patches in `fast/`, applied after
those of `eco/` and `eco/metal/` to a copy of its own (`make fast-src`, in
`build/fast/src`). Its layout runs the stage scripts of `flow/` through
`flow/fast/stage.tcl` with `flow/fast/settings.tcl` and
`constraints/fast/mvp_func.sdc`, plus two stages of its own: the port-register
strips (`flow/fast/port_registers.tcl`) and the clock tree with the SRAM clocks
ahead of the registers (`flow/fast/cts.tcl`). `make fast-trial` builds the
trial of the release 1.1 RTL at 1 GHz (run r11). `signoff/mvp_fast.toml`
includes the locked `signoff/mvp_fast.limits.toml` and keeps ports, pins, pin
order and outline against the frozen layout.

## The low-power revision

The revision leaves the released RTL, patches, constraints, scripts and
configurations as they are, and `make` rebuilds the five released layouts to
the same final DEFs. Its RTL changes are patches in `lp/`, applied after those
of `eco/` and `eco/metal/` to a copy of its own (`make lp-src`, in
`build/lp/src`): a clock gate in front of each of the 18 macro clock pins, the
microcode bank opened by `base_addr[8]` outside branch resolution, and 20
register gates in front of 1,008 flops (`doc/interface.rst` describes every
gate). Its layout runs the stage scripts and constraints of `flow/` through
`flow/lp/stage.tcl` with `flow/lp/settings.tcl`, which turns on the tree
stage's setting `macro_clock_gates`: each gate's clock input takes a tap of
the register tree, chosen so that its macro pin lands at the registers' mean
arrival, and the gate drives its pin through a clock buffer. `signoff/mvp_lp.toml`
includes the locked `signoff/mvp_lp.limits.toml` and keeps ports, pins, pin
order and outline against the frozen layout. Trial r17 timed every new gate's
enable before the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the simulation models of the macros and the clock-gate cell |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `ucode/` | microprograms, their assembler and the generated image |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/fast/` the 1 GHz grade's functional SDC |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO, spare, metal ECO and hand-off stages (OpenROAD Tcl) |
| `eco/` | the ECO's patches and make rules; `eco/metal/` those of the partner rules, the spare base and the metal ECO |
| `fast/` | the 1 GHz grade's RTL patches, make rules and the trial's named paths; `flow/fast/` its settings and stages |
| `lp/` | the low-power revision's RTL patches and make rules; `flow/lp/` its settings and stage runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of the frozen design, the ECO, the spare base, the metal ECO, the 1 GHz grade and the low-power revision, the locked limits, the IR feed points and the open items |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), design review, integration notes |
| `runs/` | run table and records |

## Building and testing

The tools are those installed on the build machine: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off.

    make gds            # synthesis to the frozen layout and its GDS
    make eco            # patched copy, its synthesis, the ECO stage and GDS
    make spare          # the spare base on the ECO layout, and its GDS
    make metal          # the partner rules' copy, its synthesis, the metal ECO and GDS
    make fast           # the 1 GHz grade's copy, its synthesis, layout with the spare pool and GDS
    make fast-checks    # the project's own checks on the 1 GHz grade
    make fast-trial     # the release 1.1 RTL placed at 1 GHz, by path group
    make lp             # the low-power revision's copy, its synthesis, layout with the spare pool and GDS
    make lp-checks      # the project's own checks on the low-power revision
    make lp-enable-paths # the enables of the revision's new clock gates, placed and after the tree
    make handoff        # hand-off views of the metal ECO layout, the 1 GHz grade and the low-power revision
    make power-groups   # workload power of the metal ECO, the grade and the revision by instance group, from their sign-off runs
    make activity       # macro and clock-gate activity of the workload on the RTL, with the flops behind each gate
    make hold-paths     # hold paths of the main hold-cell groups at one corner (HOLD_PATHS_CORNER)
    make signoff        # all six layouts, their sign-off runs and the project's own checks on each
    make ci             # the CI checks

The test command is `bash .ci/run`, which runs `make ci`: the lock, design,
bench, coverage and mutants checks of `signoff`, the flow through global
placement, the equivalence proof of the placed netlist, the early sign-off
check on the placed DEF, the floorplan and scan checks, the four-state bench
(and its z-order cases failing on two broken copies of the RTL), the ECO's and
the metal ECO's benches on their patched copies (and their new cases failing on
the build before them), the design and bench checks of
`signoff` on both copies, and the project's own checks (scan flush, SLVT share,
four-state reset), each with a bad input that it must fail on. For the 1 GHz
grade it adds the lock, design and bench checks of `signoff`, the four-state
bench, the flow through global placement with the equivalence proof and the
early sign-off check, and the starting-utilization check and the path-group
report with their bad inputs. For the low-power revision it adds the same
function, bench, placement, equivalence, early and utilization checks, the
check that every macro clock pin is behind its own gate (with the frozen
placed layout as its bad input), the enable-path report, and the activity
table's refusal of counts taken on gated macro clocks. `make signoff` (with
`SIGNOFF_ARGS=--record` for a recorded run) rebuilds everything from a clean
checkout and runs, for the low-power revision and then the frozen design, the
ECO, the spare base, the metal ECO and the 1 GHz grade in turn, the whole sign-off run and the project's own checks: equivalence, scan
flush, SLVT share, four-state reset and bench, the ECO margin, the slack of the
gather's first stage, the starting utilization and worst-path reports, the
hold-cell count, and insertion delay, skew and port-register window on the
routed database.
