Integration notes
=================

These notes are for the SoC team that places Eglantine-MVP in a decode core.
Port behaviour, formats and registers are in ``interface.rst``; the plan and
its budgets are in ``plan.rst``.

Pins
----

Pins are placed by ``flow/pins.tcl`` on the die edge, bus bits in ascending
order, evenly over the parts of each edge that no macro covers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - south-west corner
     - ``clk``, 1 to 3 um from the west end of the south edge
   * - west, south to north
     - ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``lite_phase``, then ``s_axil_aw*``, ``s_axil_w*``,
       ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``, then ``ed_valid``,
       ``ed_ready``, ``ed_data[63:0]``
   * - east, southern two thirds, south to north
     - ``mc_valid``, ``mc_ready``, ``mc_data[127:0]``
   * - south, west to east
     - ``m_axi_ar*``, ``m_axi_r*``, ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``

Within a channel, ports come in name order and buses bit by bit from 0.

Clocks
------

``clk`` is the core clock at 850 MHz. The block's tree starts at the pin, so
the SoC tree must end there. The block divides ``clk`` by two for its AXI4-Lite
port. The SoC side of that port must run on a 425 MHz clock in phase with it:
``lite_phase`` is high in the ``clk`` cycle that ends with a rising edge of the
block's ``clk_lite``. Budgets at the AXI4-Lite pins count from that edge. No
other clock enters the block, and no signal crosses asynchronously except the
two reset pins.

Reset sequence
--------------

1. Hold ``rst_n`` and ``lite_rst_n`` low together for at least eight ``clk``
   cycles with ``clk`` running. This is the power-on reset. The AXI4-Lite
   handshake outputs are low from the third ``clk`` edge.
2. Release both, in either order or together. ``clk_lite`` starts, and the
   AXI4-Lite port accepts accesses once its stretched reset has run (about
   ten ``clk`` cycles).
3. Load the microcode (four 32-bit pieces per word, in order), write the
   configuration and distance registers, then write ``CTRL.run`` = 1.

Either reset alone may be applied at any time afterwards: ``rst_n`` stops the
core and drains the AXI4 manager, ``lite_rst_n`` resets the registers while the
core goes on.

Records and memory
------------------

The entropy decoder sends a CTU record before the first PU of each CTU or
superblock, and an End record after its last PU, with the write-back and
outer-row flags and slot numbers that the programs use (``ucode/README.rst``).
The memory that the AXI4 manager reads and writes is laid out by software:

.. list-table::
   :header-rows: 1

   * - Area
     - Base register
     - Slot size
   * - collocated blocks, 256 entries of 16 bytes
     - ``COL_BASE``
     - 4096 bytes
   * - write-back of compressed MVs, 64 entries
     - ``WB_BASE``
     - 1024 bytes
   * - AV1 outer rows, 32 entries
     - ``ROW_BASE``
     - 512 bytes

Power
-----

VDD and VSS come in on the M9 straps of the block's grid, which are meant to sit
under the SoC's bumps: VDD and VSS bumps each on a 40 um pitch. Signals use M1
to M7 only. The static IR-drop budget of 3% per rail is the block's whole
share; the plan derives the grid from it.

Hand-off views
--------------

The hand-off is the GDS, the scan-inserted netlist, the constraints by mode
(``constraints/mvp_func.sdc``, ``constraints/mvp_shift.sdc``), this pin order,
and the run records of ``runs/``. LEF, Liberty and SPEF views are to be written
by the make flow from the final layout; until the design is routed and signed
off they do not exist.
