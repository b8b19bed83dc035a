r08: release 1.0, make signoff from a clean checkout
====================================================

Release 1.0 is commit a181d93. ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=13`` ran on a fresh clone of that commit with an empty build
folder. It synthesized the RTL, built the frozen layout to GDS, made the
patched copy of the ECO, synthesized it and ran the ECO stage, then ran
``signoff run signoff/mvp.toml --record`` with the frozen design's own checks
and ``signoff run signoff/mvp_eco.toml --record`` with the ECO's. Both gave
SIGNOFF PASS and every own check passed. The whole run took 2 hours 27 minutes, with the sign-off runs at 13 jobs.

The frozen layout came out identical to r06 (final DEF md5 f1ad5561, the third
build to give it) and the ECO layout identical to the one of r07 (md5
7393653b). The record rows of both configurations are in
``runs/signoff.csv``.

Frozen design
-------------

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  bench        15 of 15 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  crossings    3 of 3 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 951 s
   PASS  gatesim      24 of 24 items passed, 1760 s
   PASS  electrical   13 of 13 items passed, 1972 s
   PASS  parasitics   3 of 3 items passed, 1988 s
   PASS  slack        36 of 36 items passed, 1996 s
   PASS  corners      11 of 11 items passed, 1998 s
   PASS  macros       19 of 19 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2273 s
   PASS  routing      6 of 6 items passed, 2406 s
   PASS  rtl          7 of 7 items passed, 2546 s
   PASS  power        3 of 3 items passed, 2933 s
   PASS  ir           2 of 2 items passed, 3203 s
   PASS  exceptions   3 of 3 items passed, 3652 s
   PASS  constrained  19 of 19 items passed, 3653 s
   PASS  clocks       13 of 13 items passed, 3654 s
   PASS  sdc          20 of 20 items passed, 3654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of r06: setup +28.5 ps at SS, hold +8.9 ps at FF and
+25.3 ps at SS, IR drop 1.77% on VDD and 1.69% on VSS, 88.7 mW on the
workload, coverage 99.94% of lines and 99.86% of branches, mutants 30 of 30
and 20 of 20. Own checks (``make frozen-checks``):

.. code-block:: none

   equivalence: EQUIVALENT, the placed netlist against the RTL
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.6% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   eco-margin PASS: worst slack 176.1 ps, margin 100 ps; ECO area density 6.0%, limit 60%
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2
   clock-checks PASS: slow PASS fast PASS

ECO
---

.. code-block:: none

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 118 s
   PASS  placement    4 of 4 items passed, 191 s
   PASS  structure    7 of 7 items passed, 235 s
   PASS  design       14 of 14 items passed, 288 s
   PASS  bench        15 of 15 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 694 s
   PASS  frozen       6 of 6 items passed, 787 s
   PASS  grid         7 of 7 items passed, 934 s
   PASS  crossings    3 of 3 items passed, 1113 s
   PASS  lvs          7 of 7 items passed, 1184 s
   PASS  electrical   13 of 13 items passed, 1675 s
   PASS  parasitics   3 of 3 items passed, 1685 s
   PASS  slack        36 of 36 items passed, 1694 s
   PASS  corners      11 of 11 items passed, 1695 s
   PASS  gatesim      24 of 24 items passed, 1767 s
   PASS  macros       19 of 19 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2372 s
   PASS  routing      6 of 6 items passed, 2373 s
   PASS  rtl          7 of 7 items passed, 2484 s
   PASS  power        3 of 3 items passed, 2665 s
   PASS  ir           2 of 2 items passed, 2935 s
   PASS  exceptions   3 of 3 items passed, 3701 s
   PASS  constrained  19 of 19 items passed, 3702 s
   PASS  clocks       13 of 13 items passed, 3703 s
   PASS  sdc          20 of 20 items passed, 3704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check finds no change of ports, pins, pin order, outline, clock
tree or placement against the r06 DEF: 182 cells added, 107 resized (SLVT
swaps on the changed paths), none moved or removed, 319 nets routed again. The
ECO's synthesized netlist has 84,184 cells, and ``equiv`` proves all 20,050
registers' next states of the ECO layout equal to it; ``rtl`` proves 19,928
against the patched RTL and leaves the rest to 64 random runs of 20,000
cycles, with no difference. Setup is +28.5 ps at SS, on the scaling unit's
product as in the frozen design, so the changed paths have more than that in
sign-off's own timing (+19.4 ps in the flow's). Hold is +8.9 ps at FF and
+26.0 ps at SS, IR drop 1.77% on VDD and 1.69% on VSS, power 88.7 mW on the
workload. Coverage is 99.94% of lines and 99.86% of branches; mutants 30 of 30,
and 19 of 20 in control logic (95%, at least 70%).

The surviving control mutant inverts the write condition of the register that
holds piece 3 of a microcode word (``mvp_axil_csr.sv`` line 253). The register
then takes ``WDATA`` in the cycle before the handshake instead of the
handshake's own, and AXI4-Lite requires ``WDATA`` to hold while ``WVALID`` is
high and ``WREADY`` low, so the two designs write the same word. Applied by
hand to a copy of the RTL, it passed all twelve runs; a bench case with
random ``WDATA`` whenever ``WVALID`` is low and one with writes of address bits
[3:2] = 3 between piece-3 writes both passed on it, and only a manager that
breaks the protocol (data that changes while ``WVALID`` is high) killed it. We
take it as equivalent under the protocol, so no test was added.

Own checks (``make eco-checks``):

.. code-block:: none

   eco-equivalence: EQUIVALENT, the ECO layout's netlist against the patched RTL
   scan-flush PASS: 8 chains of 2506 to 2507 flops, each shows its pattern after exactly its length
   slvt PASS: SLVT share 8.9% (at most 35%) of the cells in 6_final.v
   reset-x PASS: 15 control outputs known from clk edge 4
   bench-4state PASS: 12 of 12 runs
   eco-bench-frozen: the range cases fail on the frozen RTL, as expected
   eco-margin PASS: worst slack 19.4 ps, margin 0 ps; ECO area density 7.2%, limit 60%
   worst-paths: setup 17.5 ps at SS, hold 9.2 ps at FF in both modes
   hold cells 2171, area 141.79 um2
   clock-checks PASS: clk insertion 296.8 ps SS, 206.0 ps FF; skew 40.6 ps; port registers within 16.7 ps

Not judged: antenna (the kit has no rules), rebuilt, levels and faults
(nothing listed); the frozen configuration freezes nothing. The SRAM figures
rest on typical-only views and are estimates.

CI on the release commit itself failed one of its 19 checks: the floorplan
checker's trace of the scan chains stopped at a CKINVDC inverter that repair
had put on a chain link, and reported chain 0 as broken after 360 flops. The
chains are whole (the scan flush passes), so the checker was at fault. Commit
5e7a31e lets it follow those inverters and changes nothing that ``make
signoff`` builds or judges, apart from the header line of the hand-off's chain
file; CI on it passed 19 of 19 checks in 32 minutes, while this run shared the
machine.
