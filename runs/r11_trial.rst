r11: the release 1.1 RTL placed at 1 GHz
========================================

The trial of the 1 GHz grade: the release 1.1 RTL (the frozen sources with the range
check's and the partner rules' patches, as in dc2e26e), unchanged, synthesized at 1 GHz,
floorplanned in the fixed outline and placed by the grade's flow (``make fast-trial``,
flow of commit d64cbaf). Scan flops, the RTL's clock gates, 5% OCV and 35 ps of uncertainty
are in; clocks are ideal.

Synthesis gave 85,751 cells (84,085 at 850 MHz) with 20,050 flops and 8.2% SLVT. The
floorplan starts at 52.20% of the core, 0.20 points over the 52% target, from
14,723 um2 of scan-inserted cells and 9,691 um2 of macros.

Placed setup at SS is -168.9 ps, TNS -3,030 ps, on 110 endpoints. Every endpoint under
176 ps at 850 MHz fails at 1 GHz and the reverse. By start and end unit
(``build/fast-trial/reports/path_groups.txt``):

.. code-block:: none

   start unit       end unit        count   1 GHz  850 MHz depth cell ps wire ps  worst path
   port             u_axi              19  -168.9      7.1    15   351.9   159.5  m_axi_wready -> w_data_q[52]
   u_axi            port                1   -82.2     93.8     3   338.3   108.9  w_data_q[52] -> m_axi_wdata[52]
   u_arith          u_arith/u_scale    20   -82.1     93.9    16   982.9    35.1  lists_q[1] -> stage1_reciprocal[17]
   u_arith/u_scale  u_arith/u_scale     6   -48.4    127.6    24   970.2     2.7  stage1_tb[1] -> product_value[23]
   u_arith/u_scale  u_vrf              40   -42.9    133.1    11   876.8    89.1  wb_valid -> g_reg[3].g_lane[0].value[13]
   u_seq            u_seq/u_ucode1      3   -16.2    159.8    14   769.8   156.4  operand_a[23] -> u_ucode1 addr_in[6]
   u_mem            u_mem               1   -15.1    160.9    31   946.4     2.8  port_offset[0] -> mp_req_addr[31]
   u_seq            u_seq/u_ucode0      2   -12.2    163.8    14   769.8   152.4  operand_a[23] -> u_ucode0 addr_in[6]
   u_list           u_vrf              14   -10.9    165.1    38   911.2    11.3  stage_lanes[80] -> g_reg[1].g_lane[2].value[86]
   u_seq            u_seq               4    -5.3    170.7    15   834.7    93.3  operand_a[23] -> fetch_pc[8]

Named paths, worst of each:

.. code-block:: none

   branch: compare operands to microcode address      -16.2   14 cells  769.8 + 156.4 ps
   SRAM reads, macro to capture register             +644.2 (scratch) to +677.3 (microcode)
   gather: availability stage                         +40.2   26 cells
   gather: collocated stage, range check               +1.4   21 cells  843.5 +  88.1 ps
   m_axi_awready -> w_to_load                         +70.0    8 cells
   m_axi_wready -> w_data_q                          -168.9   15 cells  351.9 + 159.5 ps
   m_axi_arready -> r_wait                           +108.5    6 cells
   m_axi_rvalid, m_axi_bvalid                         +92.0, +169.6

A first placement of the same netlist with the 850 MHz floorplan, whose ECO area kept
25 um above the collocated macros nearly empty, gave -93.7 ps and TNS -2,283 ps on 88
endpoints. Its groups were the same ones in another order, with the decode stage after
the microcode capture register (-41.3 ps, 18 cells), the AXI4-Lite read multiplexer
(-13.7 ps, 17 cells) and the gather's availability stage (-4.0 ps, 19 cells) failing in
place of the branch and the write-back select. The port paths of the W channel move by
up to 75 ps between the two placements: their flops stand wherever their data comes
from, far from the pins.

The figures differ from the plan's estimates, which scaled the 850 MHz layout, because
synthesis at 1 GHz maps the long cones for delay. Among the plan's groups the scaling
product, the list unit's lane placement and the W channel fail, the gather's collocated
stage passes by less than the clock tree and routing will take, and ``m_axi_awready``
passes with 70 ps. The SRAM reads have over 640 ps, which leaves room to move logic
ahead of the capture registers.

.. image:: r11_trial_units.png

In the picture the memory unit (blue) fills the west half between the above-row macros
in the north band and the collocated macros in the south, the vector registers (red)
the centre and east, the list unit (green) and sequencer (purple) stand beside the
microcode pair, and the arithmetic unit (orange) is split between the north-east and
south-east corners.

Not run in this trial: clock tree, routing, hold.
