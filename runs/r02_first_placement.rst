r02: first placement at 850 MHz
===============================

The first full flow on the real RTL (commit 8c524d1 with the flow scripts of
99a7474): synthesis, floorplan from 52% utilization (core 264.5 x 176.3 um),
scan swap and stitching into eight chains of 2,493 flops, timing-driven global
placement. Placed setup at SS, with scan flops, clock gates, 5% OCV and 35 ps of
uncertainty, missed the period by 180 ps, three times the 59 ps allowed.

.. code-block:: none

   -179.9  u_clkrst/live -> s_axil_rvalid
   -157.0  u_clkrst/live -> s_axil_awready
   -111.0  u_mem/row_loading -> u_mem/u_scratch/u_lo/u_macro/wdata_in
    -70.8  u_arith/u_scale/stage2_factor0[2] -> u_arith/lane_data_q[0]
    -63.8  u_arith/u_scale/stage1_tb[1] -> u_arith/u_scale/stage2_factor1[8]

The causes, each fixed in the RTL (commit c0b4507):

* ``lite_live`` gates the five AXI4-Lite handshake outputs. It is a ``clk``
  register, so the path was timed as one core cycle against the 1175 ps output
  budget of ``clk_lite``. It now changes only on ``clk`` edges that are also
  ``clk_lite`` edges (power-on aside, asserted by ``a_live_at_lite_edge``), and
  the constraints give it a two-cycle multicycle path on both edges. Because
  this one path missed by far, synthesis had also relaxed the whole
  ``clk_lite`` clock.
* The serial scaling unit did its tb * tx product with the clip, and the MV
  products with rounding, clip and the write into the lane registers, each in
  one cycle. Two more pipeline cuts split the products from their clips;
  ``SCALE`` latency went from 3 + max(k, 1) to 5 + max(k, 1).
* The ROWLOAD select drove a 96-bit multiplexer at the scratch write pins
  through a chain of 25 inverters. The scratch write port is now registered
  beside the macros; writes land a cycle later, which the busy bits allow.

Not run: clock tree, hold, routing.
