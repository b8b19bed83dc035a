r12: the release 1.1 RTL through the grade's flow
=================================================

The trial's RTL (release 1.1, unchanged) carried on from placement through the clock
tree, routing and the spare pool with the grade's flow (``make fast`` with
``FAST_PATCHES`` limited to the released patches and the grade's design file, in
``build/fast-phys``), on the working tree after d64cbaf: the strip of the collocated
registers in place of the ECO area, no port-register strips yet. It shows what the
repair after the tree does to the trial's misses, and it was the first run of
``signoff/mvp_fast.toml``.

.. code-block:: none

   3_place: worst slack max -168.9, tns max -3030.1
   4_cts: setup 3.8 ps (slow), hold -1.2 ps (fast), clk insertion 322 skew 57, utilization 55.9%
   5_route: setup 10.9 ps (slow), hold 7.6 ps (fast), clk insertion 304 skew 61, cells 104666,
            utilization 56.2%, DRC markers 0
   spare: 62 clusters, 1386 spare gates, 315 ties, farthest cell 20.4 um

The repair after the tree resized 3,471 cells and inserted 3,504 buffers to close
setup. Sign-off's timing groups on the final layout (``--only
slack,clocks,electrical,sdc,frozen,constrained,exceptions``, 41 minutes) all passed:

.. code-block:: none

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   figures: setup_slack_ns=0.011983 hold_slack_ns=0.007539 clock_skew_ns=0.037 port_skew_ns=0.016

Setup +12.0 ps at SS and hold +7.5 ps at FF, clock latency 282 ps, skew 37 ps. The
hold repair left 1,757 hold cells (``make hold-cells``): 927 at functional D pins,
631 at SRAM pins, 77 at scan inputs.

So the misses at placement are not beyond repair, but they rest on thousands of
buffers and on 12 ps of margin in a layout whose port paths moved by 75 ps between
placements. The RTL changes of the grade aim at placed timing within 5% of the
period first, as the method asks.

.. image:: r12_release11_fast_units.png

Not run: the function, logic, layout and deck checks of sign-off, and the project's
own checks.
