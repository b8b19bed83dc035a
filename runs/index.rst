Runs
====

Each run that decided something, in order. Figures are from the run's own
reports; setup is at SS, from the flow's own timing at the last stage reached
(with ideal clocks before the clock tree). A record of
each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``r01_first_synthesis``
     - working tree before 8c524d1
     - synthesis
     - 83,257
     - 
     - 
     - not run
     - 
     - 
     - not recorded
   * - ``r02_first_placement``
     - 8c524d1, flow of 99a7474
     - global placement
     - 83,030
     - -179.9
     - -1,354
     - not run
     - not run
     - not run
     - 14,484
   * - ``r03_placement``
     - c0b4507, flow of 99a7474
     - global placement
     - 84,524
     - -22.4
     - -32.2
     - not run
     - not run
     - not run
     - 14,591
   * - ``r04_first_full_pass``
     - 8dbe52b RTL, flow of 8ca048f
     - GDS and whole sign-off
     - 112,113
     - +34.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 16,827
   * - ``r05_frozen_rtl``
     - 8dbe52b RTL, flow of be25f40, sign-off at 18e394f
     - GDS and recorded whole sign-off
     - 109,417
     - +18.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 16,607
   * - ``r06_frozen_closure``
     - 8dbe52b RTL, flow and recorded sign-off at e2a4854
     - GDS and recorded whole sign-off
     - 103,777
     - +23.0
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 16,327
   * - ``r07_eco``
     - ECO of a181d93 on the r06 layout
     - ECO stage, own checks, frozen check
     - 103,959
     - +19.4 (changed paths)
     - 0
     - +37.1 (FF, changed paths)
     - 0
     - 0
     - 16,349
   * - ``r08_release``
     - a181d93, ``make signoff`` from a clean checkout
     - both designs to GDS, both recorded sign-off runs
     - 103,777 and 103,959
     - +28.5 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 16,327 and 16,349
   * - ``r09_spare_metal``
     - a53ec5a, spare base and metal ECO on the r07 layout
     - spare stage, metal stage, own checks, recorded sign-off of the spare base (the metal ECO's stopped with the machine)
     - 105,660 (1,386 spare gates, 315 ties)
     - +36.2 (changed paths of the metal ECO)
     - 0
     - +110.5 (FF, changed paths)
     - 0
     - 0
     - 16,505
   * - ``r10_release``
     - dc2e26e, ``make signoff`` from a clean checkout
     - all four layouts to GDS, four recorded sign-off runs
     - 103,777, 103,959, 105,660 and 105,660
     - +28.5 (sign-off, SS, each layout)
     - 0
     - +8.9 (FF, each layout)
     - 0
     - 0
     - 16,327, 16,349, 16,505 and 16,505
   * - ``r11_trial``
     - d64cbaf, release 1.1 RTL at 1 GHz
     - global placement
     - 85,751 after synthesis
     - -168.9
     - -3,030
     - not run
     - not run
     - not run
     - 14,723 (floorplan)
   * - ``r12_release11_fast``
     - working tree after d64cbaf, release 1.1 RTL with the grade's flow
     - GDS with the spare pool, sign-off timing groups
     - 104,666
     - +12.0 (sign-off, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 16,439
   * - ``r13_fast_signoff``
     - ae0858b, the 1 GHz grade
     - GDS with the spare pool, recorded sign-off, own checks
     - 102,079
     - +44.1 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 16,286
   * - ``r14_release``
     - d00540a, ``make signoff`` from a clean checkout
     - all five layouts to GDS, five recorded sign-off runs
     - 103,777, 103,959, 105,660, 105,660 and 102,079
     - +28.5 (sign-off, SS, the four 850 MHz layouts); +44.1 (the 1 GHz grade)
     - 0
     - +8.9 (FF, each layout)
     - 0
     - 0
     - 16,327, 16,349, 16,505, 16,505 and 16,286
   * - ``r15_power_hold``
     - the commit that adds it; reports of r14's layouts (d00540a)
     - report only: workload power by group, macro and clock-gate activity on the
       RTL, hold cells by class and group
     - 105,660 (metal ECO) and 102,079 (grade), unchanged
     - 
     - 
     - 
     - 
     - 
     - unchanged
   * - ``r16_function``
     - c0791ff, the ``zorder`` test
     - sign-off's function group on all five configurations, recorded
     - unchanged
     - 
     - 
     - 
     - 
     - 
     - unchanged
   * - ``r17_lp_trial``
     - 5905b3c, the revision's RTL
     - global placement and the tree stage, enable paths of the 38 new gates
     - 82,237 after synthesis, 99,320 after the tree stage
     - -29.6 (placed, ideal clocks); +5.1 (tree stage)
     - -80.4
     - -16.4 (tree stage, before the routed repair)
     - 
     - 
     - 16,143
   * - ``r18_release13``
     - b7bcb33
     - release 1.3: all six layouts built and signed off, recorded
     - 102,121 (the revision); the five released layouts unchanged
     - +20.4 (sign-off, SS, the revision)
     - 0
     - +8.3 (FF, the revision)
     - 0
     - 0
     - 16,339 (the revision)
   * - ``r19_release14``
     - c0c3005
     - release 1.4: revision B0, the 1 GHz grade and the low-power revision built and signed off, recorded
     - 104,637 (B0), 101,279 (grade), 104,889 (revision)
     - +47.4, +20.6 at 1000 ps, +38.7 (sign-off, SS)
     - 0
     - +9.2, +7.7, +8.9 (FF)
     - 0
     - 0
     - 16,520, 16,237, 16,528
   * - ``r20_release15``
     - 666ee8f
     - release 1.5: the assertions across a short core reset; the three layouts rebuilt unchanged and signed off, recorded
     - 104,637 (B0), 101,279 (grade), 104,889 (revision)
     - +47.4, +20.6 at 1000 ps, +38.7 (sign-off, SS)
     - 0
     - +9.2, +7.7, +8.9 (FF)
     - 0
     - 0
     - 16,520, 16,237, 16,528
