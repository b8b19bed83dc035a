r11: the release 1.1 RTL placed at 1 GHz
========================================

The trial of the 1 GHz grade: the release 1.1 RTL (the frozen sources with the range
check's and the partner rules' patches, as in dc2e26e), unchanged, synthesized at 1 GHz,
floorplanned in the fixed outline and placed by the 850 MHz flow with the grade's
constraints (commit d64cbaf, ``make fast-trial``). Scan flops, the RTL's clock gates, 5%
OCV and 35 ps of uncertainty are in; clocks are ideal.

Synthesis gave 85,751 cells (84,085 at 850 MHz) with 20,050 flops and 8.2% SLVT. The
floorplan starts at 52.20% of the core, 0.20 points over the 52% target, from
14,723 um2 of scan-inserted cells and 9,691 um2 of macros.

Placed setup at SS is -93.7 ps, TNS -2,283 ps, on 88 endpoints. Every endpoint under
176 ps at 850 MHz fails at 1 GHz and the reverse, so the two sets are one but for a scan
output whose budget scales with the period. By start and end unit
(``build/fast-trial/reports/path_groups.txt``):

.. code-block:: none

   start unit       end unit        count   1 GHz  850 MHz depth  cell ps  wire ps  worst path
   u_axi            port                8   -93.7     82.3     4    391.9     66.7  w_data_q[33] -> m_axi_wdata[33]
   u_arith/u_scale  u_arith/u_scale    26   -69.9    106.1    28    991.3      3.0  stage1_tb[1] -> product_value[23]
   port             u_axi              31   -60.1    115.9    15    309.2     91.1  m_axi_wready -> w_data_q[41]
   u_seq/u_ucode0   u_seq              12   -41.3    134.7    18    899.3     76.3  u_ucode0/rdata[14] -> operand_a[12]
   u_mem            u_mem               1   -18.3    157.7    31    939.6      3.0  port_base[0] -> mp_req_addr[31]
   port             u_lite              1   -13.7        -    17    612.7    137.7  s_axil_araddr[7] -> rdata_q[30]
   u_list           u_vrf               8    -8.0    168.0    40    915.6      9.7  stage_lanes[80] -> value[80]
   u_mem/u_gather   u_mem/u_gather      1    -4.0    172.0    19    861.1     44.8  issue_x_end[2] -> scratch_raddr[4]

Named paths, worst of each:

.. code-block:: none

   branch: compare operands to microcode address     +13.9   14 cells  773.6 + 122.5 ps
   SRAM reads, macro to capture register             +607.7 (scratch) to +676.4 (microcode)
   gather: availability stage                         -4.0   19 cells  861.1 +  44.8 ps
   gather: collocated stage, range check              +1.7   18 cells  843.8 +  87.4 ps
   m_axi_awready -> w_to_load                        +73.8    8 cells
   m_axi_wready -> w_data_q                          -60.1   15 cells
   m_axi_arready -> r_wait                           +28.4    5 cells
   m_axi_rvalid, m_axi_rdata, m_axi_bvalid           +93.6, +168.7, +191.6

The figures differ from the plan's estimates, which scaled the 850 MHz layout: synthesis
at 1 GHz maps the long cones for delay. The scaling product, the W channel's load enable,
the decode stage after the microcode capture register, the memory port's address sum,
the AXI4-Lite read multiplexer, the list unit's lane placement and the gather's
availability stage fail; the collocated stage and the branch pass by less than the clock
tree and routing will take. ``m_axi_awready`` passes with 73.8 ps, and the SRAM reads
have over 600 ps, which leaves room to move logic ahead of the capture registers.

.. image:: r11_trial_units.png

The picture shows the 850 MHz floorplan: the memory unit (blue) west, the vector
registers (red) centre and east, the list unit (green) and sequencer (purple) beside
the microcode pair, and the ECO area above the collocated macros still nearly empty.

Not run in this trial: clock tree, routing, hold.
