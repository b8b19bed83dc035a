r03: placement within 5% of the period
======================================

The same flow on commit c0b4507 (flow of 99a7474). Synthesis gave 84,524 cells
with 20,050 flops, and an SLVT share of 7.0%. The floorplan derived a core of
264.9 x 176.6 um from 14,591 um2 of scan-inserted cells and 9,691 um2 of
macros at 52% (51.92% on rows and sites), and placement ended at 54.7%.

Placed setup at SS is -22.4 ps, TNS -32.2 ps, on three endpoints of one path
in the scaling unit's first stage (lane pick, distance-table lookup and the
reciprocal table). That is within the 59 ps that the trial allows.

.. code-block:: none

   -22.4  u_arith/u_scale/current[0] -> u_arith/u_scale/stage1_reciprocal[15]
    -5.4  u_arith/u_scale/current[0] -> u_arith/u_scale/stage1_reciprocal[2]
    23.7  u_list/lanes_a_q[372] -> u_list/stage_dest[5]
    35.4  worst u_list -> u_vrf
    57.1  worst u_mem -> u_mem

.. image:: r03_place.png

In the picture the memory unit (blue) fills the west half between the
above-row macros in the north band and the collocated macros in the south; the
vector registers (red) sit in the centre and east, the list unit (green) and
sequencer (purple) beside the microcode pair, which faces its channel. The
arithmetic unit (orange) ended up split between the north-east and south-east
corners, which the clock tree and routing runs must watch.

Not run: clock tree, hold, routing, IR drop.
