r17: trial of the low-power revision
====================================

The revision's RTL (the frozen sources with the patches of ``eco/``, ``eco/metal/`` and
``lp/``: 18 macro clock gates, the microcode bank enable and 20 register gates) synthesized
at 850 MHz, floorplanned in the fixed outline and placed by the 850 MHz flow
(``make lp-place``, commit 5905b3c), then taken through the tree stage with the macro
gates on the register tree (``make lp-cts``). Scan flops, every clock gate, 5% OCV and
35 ps of uncertainty are in. The enables of the 38 new gates are timed by
``make lp-enable-paths`` (``scripts/enable_paths.tcl``): at placement with ideal clocks
and each new gate's clock pin 50 ps ahead of its load, the gate's and its buffer's
delay, and again on the tree stage's database with propagated clocks.

Synthesis gave 82,237 cells with 20,050 flops and 224 clock gates (186 in the tape-out).
The floorplan starts at 51.55% of the core (51.91% with the macro gates alone; the
register gates remove the hold multiplexers of 1,008 flops).

Placed setup at SS with ideal clocks is -29.6 ps, TNS -80.4 ps, on four endpoints that
no gate touches: scratch read data into the vector registers, ``row_loading`` into the
scratch write data, and ``imm_q`` into the vector registers (-17.8 ps and -41.1 ps on
the AXI outputs with the macro gates alone). The tree stage ends at setup +5.1 ps and
hold -16.4 ps before the routed repair, with clk insertion 339 ps and skew 50 ps.

Enable slack, worst of SS and FF, by kind and unit (``build/lp/reports/enable_paths_*.txt``):

.. code-block:: none

   group                                 gates   placed, -50 ps        after the tree
                                                 setup     hold        setup     hold
   macro gate, u_mem/u_col                  4    244.3    185.5        343.3    126.1
   macro gate, u_mem/u_nbr                  8    504.6    124.4        458.2    104.6
   macro gate, u_mem/u_scratch              4    587.9    119.3        618.9     90.0
   macro gate, u_seq                        2    189.3    210.1        194.8    177.6
   register gate, u_axi                     6    307.0     86.6         70.9     66.5
   register gate, u_lite                    1    854.9    110.7        832.5     87.5
   register gate, u_mem                     2    557.4     95.7        511.6     63.9
   register gate, u_mem/u_gather            1    673.3    145.4        574.4    172.5
   register gate, u_mem/u_nbr               2    420.9    115.2        310.5    131.2
   register gate, u_out                     2    435.2     80.1        359.8     54.5
   register gate, u_rec                     1    882.1    103.7        851.2    103.3
   register gate, u_seq                     5    305.7    121.0        219.2    106.0

After the tree the macro gates lead their pins by 54.8 to 84.8 ps at SS (the far
above-row gates most), more than the 50 ps given at placement, and every macro enable
still has 194.8 ps or more. The microcode gates are the tightest macro enables: their
enables come from the fetch state and ``base_addr[8]``, and the branch decision is not
among them. The tightest enable of all is the AXI write data gate's (70.9 ps), which
starts at ``m_axi_wready`` with its 600 ps input budget. No enable needs a timing
exception.

The macro gates' taps land each pin within 11.7 ps of the registers' mean at SS. A first
tree stage that tried only the nearest eight tree nets, mostly leaves, put the pins up
to 79.1 ps late, with clk insertion 400 ps and skew 112 ps; the stage now predicts every
net's result from the nearest one and times the best six.

What went unchecked here: the trial's enables at FF with ideal clocks are only the hold
column above; routing and sign-off are in run r18.
