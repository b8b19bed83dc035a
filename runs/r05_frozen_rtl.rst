r05: frozen RTL, power grid and clock tree fixed, recorded sign-off run
=======================================================================

The RTL of commit 8dbe52b, frozen from this run on, went through the flow of
commit be25f40 with the outline fixed at 264.870 x 176.580 um (die 267.03 x
178.74 um, 47,729 um2). Three misses of r04 called for layout changes, and
the bench, the AVC temporal program and the specification changed beside
them. Then ``signoff run signoff/mvp.toml -j 12 --record`` judged the routed
layout at commit 18e394f.

IR drop
-------

In r04 the worst VDD point was the scratch register file u_lo, 4.68%. The
current file of that run showed the cause. No M7 strap crossed either scratch
macro (VDD M7 stood at x = 136, 156 and 176 um, the macros at 144 to 152 and
162 to 170 um), so each macro's 9 mA ran sideways along the 0.288 um M6
straps for 6 to 9 um. At 0.38 ohm a square that is 8 to 12 ohm a strap, and
the two segments that carried 2.0 and 2.6 mA cost about 20 mV. The M8 strap
beside the macros carried 2.3 mA over 18 um of 1.6 um width, about 10 mV
more.

The grid now puts M7 straps every 4.32 um over each macro (a macro grid, so
the core's M7 is cut around them), and M8 and M9, which carry no signals, are
1.8 um wide every 10 um for each rail instead of 1.6 um every 20 um. The deck
allows 2 um at most on both. The bump points were regenerated from the new M9
straps by ``scripts/bumps.py``.

.. list-table::
   :header-rows: 1

   * - Rail
     - r04 (after the bump fix)
     - r05
   * - VDD
     - 4.68%, 32.8 mV
     - 1.78%, 12.4 mV
   * - VSS
     - 2.66%, 18.6 mV
     - 1.69%, 11.8 mV

Both worst points are still at u_lo.

Clock tree
----------

The r04 tree was LVT, and the far registers sat nine or ten buffer stages
from the south-west pin (about 40 to 50 ps a stage at SS), ending at 375 ps
against 350. The tree's buffers, the SRAM clock buffers and the 186 clock
gates are now SLVT, the gates at x2 drive (ICGx2 in place of ICGx1). The
project's clock checks on the routed database, with extracted parasitics:

.. code-block:: none

   clock-checks slow PASS: clk insertion 296.2 ps (at most 350), clk_lite insertion 291.0 ps (at most 420),
     clk skew 48.2 ps (at most 80), clk_lite skew 23.1 ps (at most 80), port registers within 14.9 ps (at most 50)
   clock-checks fast PASS: clk insertion 201.6 ps (at most 350), clk_lite insertion 198.3 ps (at most 420),
     clk skew 34.0 ps (at most 80), clk_lite skew 14.2 ps (at most 80), port registers within 8.9 ps (at most 50)

The SLVT share of the final layout rose from 7.1% to 8.7% of the cells
(fillers left out), against 35% at most.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - clk insertion, skew (ps)
     - Overflow, DRC
     - Cells, utilization
   * - global placement
     - -51.9 (TNS -181.2)
     - 
     - ideal
     - 
     - 
   * - clock tree, before repair
     - -71.9
     - -34.8
     - 303, 45
     - 
     - 100,996, 55.4%
   * - clock tree, repaired
     - +36.1
     - +7.3
     - 316, 45
     - 
     - 103,588, 55.8%
   * - global route, repaired
     - +7.5
     - +8.2
     - 332, 68
     - 0 overflow
     - 106,712, 56.2%
   * - detailed route and final
     - +18.6
     - +9.3
     - 296, 48
     - 0 markers
     - 109,417, 56.5%

Placement came out 30 ps worse than in r03 on the same netlist, which the
repairs after the tree absorbed. The hold repair on extracted wires now keeps
a 6 ps margin (2 ps in r04, where the routed hold at FF ended at +2.3 ps on
the new grid).

.. image:: r05_final_layout.png

Bench and gate-level simulation
-------------------------------

Gate-level simulation of r04's netlists, rerun with the bench of a868abc,
failed every run at cycle 1 on a result that a random ``mc_valid`` offered
before the power-on reset had reached the output registers; every case after
it passed. The result sink now takes nothing in the first eight cycles.

The four-state simulator stalled the avc run: the AVC temporal program
gathered lanes 0 to 3 of V3 and scaled all eight, and lanes 4 to 7 had never
been written since power-on, since the vector registers have no reset. The
program now clears V3 at its entry, and the specification says that the
registers have no reset. All twelve runs then pass in the four-state
simulator (run by hand, not in CI). Six directed cases reach the code that no
run reached before: coverage rose from 99.2% of lines and 98.6% of branches to
99.9% and 99.9%. The default arm of the register write decode stays
uncovered, since no port input reaches it.

Sign-off
--------

The whole run, ``signoff run signoff/mvp.toml -j 12 --record``, took 55
minutes and wrote the first row of ``runs/signoff.csv``:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 103 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  bench        15 of 15 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  crossings    3 of 3 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 609 s
   PASS  lvs          7 of 7 items passed, 1053 s
   PASS  macros       19 of 19 items passed, 1333 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  rtl          7 of 7 items passed, 1761 s
   PASS  electrical   13 of 13 items passed, 1848 s
   PASS  parasitics   3 of 3 items passed, 1862 s
   PASS  slack        36 of 36 items passed, 1869 s
   PASS  corners      11 of 11 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  routing      6 of 6 items passed, 2064 s
   PASS  power        3 of 3 items passed, 2156 s
   PASS  ir           2 of 2 items passed, 2444 s
   PASS  exceptions   3 of 3 items passed, 3292 s
   PASS  constrained  19 of 19 items passed, 3292 s
   PASS  clocks       13 of 13 items passed, 3292 s
   PASS  sdc          20 of 20 items passed, 3293 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pu=29.93 bench_lanes=8 bench_mixed_cycles_per_pu=41.58
            synth_cells=84812 die_area_um2=47729 core_area_um2=46771 cell_area_um2=16607
            wire_length_um=1.2646e+06 power_mw=89.484 period_ns=1.176 setup_slack_ns=0.015096
            hold_slack_ns=0.009231 timed_endpoints=83242 exceptions=8 excepted_endpoints=18
            max_delays_ns=2.4704 multicycles=3 cycles_per_pu_at_8_lanes=29.93
   SIGNOFF PASS mvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +15.1 ps at SS and hold slack +9.2 ps at FF in the functional
mode (+26.2 ps at SS), +1,915 ps setup in shift mode. Gate-level simulation
passes all twelve runs on both netlists from three random starts and from all
ones. Mutants: 30 of 30, and 20 of 20 in control logic. Coverage: 99.94% of
lines and 99.86% of branches; the one uncovered line is the default arm of the
register write decode. The DRC deck ran on 98 of the die's 486 windows, as the
check samples them, with no marker outside the 15 rules that stock blocks
break. The project's own checks on the same database (``make equivalence``,
``scan-flush``, ``slvt``, ``reset-x``, ``clock-checks``) all pass:

.. code-block:: none

   equivalence: the placed netlist 3_place.v equals the RTL, with scan_en held at 0
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length, 2607 shift cycles
   slvt PASS: SLVT share 5.8% (at most 35%) of the cells in 3_place.v
   reset-x PASS: 15 control outputs known from clk edge 4 (lite_phase, limit 4), Lite handshake 0 to edge 26, 80 samples
   clock-checks PASS: slow PASS fast PASS

Not judged: antenna (the kit has no rules), frozen, rebuilt, levels and
faults (nothing listed), and record, which wrote its first row.

Weaknesses that stay:

* Timing and power of the SRAMs rest on their typical-only abstract views,
  so the figures at their pins are estimates.
* The four-state run of all twelve bench runs was made by hand on 1f816f2
  and is not part of CI; only the short reset run is.
* The bench draws one random generator from several per-clock processes, so
  one seed gives different traffic in the two simulators.
* A ``CTRL.run`` = 1 write while the sequencer is still stopping starts
  nothing although ``CTRL`` then reads 1. The specification now says so, and
  software waits for ``STATUS`` bit 0 to fall; the RTL is unchanged.
