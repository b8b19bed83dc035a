// Port protocol, reset and four-state checks on the block's outputs
module mvp_port_checks
  import mvp_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         lite_rst_n,
  input logic         lite_phase,
  input logic         ed_valid,
  input logic         ed_ready,
  input logic         mc_valid,
  input logic         mc_ready,
  input logic [127:0] mc_data,
  input logic         m_axi_awvalid,
  input logic         m_axi_wvalid,
  input logic         m_axi_wlast,
  input logic         m_axi_bready,
  input logic         m_axi_arvalid,
  input logic         m_axi_rready,
  input logic         s_axil_awready,
  input logic         s_axil_wready,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arready,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp
);

  // Edges counted on the pins since each fell and since each rose
  int     core_low_edges;
  int     core_high_edges;
  int     lite_low_edges;
  int     lite_high_edges;
  int     power_on_edges;
  bit     divider_seen;
  logic   last_phase;

  bit           mc_waiting;
  logic [127:0] mc_held;
  bit           b_waiting;
  logic [1:0]   b_held;
  bit           r_waiting;
  logic [33:0]  r_held;

  int     core_last_low;
  int     lite_last_low;
  int     checks_run;
  int     since_power_on;
  logic [4:0] lite_handshake;
  logic [4:0] last_lite_handshake;

  initial begin
    core_low_edges = 0;
    core_high_edges = 1000;
    lite_low_edges = 0;
    lite_high_edges = 1000;
    power_on_edges = 0;
    divider_seen = 1'b0;
    mc_waiting = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    core_last_low = 0;
    lite_last_low = 0;
    since_power_on = 0;
  end

  // Between edges too, the Lite handshake outputs stay low once the Lite reset has reached them
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_arready or s_axil_rvalid) begin
    if (env != null && lite_rst_n !== 1'b1 && lite_low_edges >= 5
        && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_bvalid === 1'b1
            || s_axil_arready === 1'b1 || s_axil_rvalid === 1'b1))
      env.fail("a Lite handshake output rose while lite_rst_n was low");
  end

  always @(posedge clk) begin
    if (env != null) begin
      bit lite_live_window;
      checks_run++;

      // Pin history, from the values that this edge samples
      if (rst_n !== 1'b1) begin
        core_low_edges++;
        core_high_edges = 0;
        core_last_low = core_low_edges;
      end else begin
        core_low_edges = 0;
        core_high_edges++;
      end
      if (lite_rst_n !== 1'b1) begin
        lite_low_edges++;
        lite_high_edges = 0;
        lite_last_low = lite_low_edges;
      end else begin
        lite_low_edges = 0;
        lite_high_edges++;
      end
      if (rst_n !== 1'b1 && lite_rst_n !== 1'b1)
        power_on_edges++;

      // At power-on the Lite handshake outputs are low once the third edge with both pins low
      // has passed, and every other control output is known once the fourth has (this edge
      // samples the value left by the one before).
      if (power_on_edges >= 4 || env.cycle > 8) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
          env.fail("unknown Lite handshake output");
      end
      if (power_on_edges >= 5 || env.cycle > 8) begin
        if ($isunknown({ed_ready, mc_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                        m_axi_arvalid, m_axi_rready, lite_phase}))
          env.fail($sformatf("unknown control output: ed_ready %b mc_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b lite_phase %b",
                             ed_ready, mc_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                             m_axi_arvalid, m_axi_rready, lite_phase));
        if (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wlast))
          env.fail("WLAST unknown while WVALID");
        if (mc_valid === 1'b1 && $isunknown(mc_data))
          env.fail("mc_data unknown while mc_valid");
      end

      // Lite handshakes stay low while either reset holds the Lite domain
      lite_live_window = lite_low_edges >= 5 || (lite_high_edges >= 1 && lite_high_edges <= 2 && lite_last_low >= 5);
      if (lite_live_window && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0
                               || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
        env.fail($sformatf("Lite handshake outputs %b%b%b%b%b during the Lite reset",
                           s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));

      // Core port handshakes are low from the fourth edge of a core reset until it ends
      if (core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 3 && core_last_low >= 4)) begin
        if (ed_ready !== 1'b0)
          env.fail($sformatf("ed_ready %b during a core reset", ed_ready));
        if (mc_valid !== 1'b0)
          env.fail($sformatf("mc_valid %b during a core reset", mc_valid));
      end

      // Nothing leaves the core before a CTRL.run write
      if (!env.run_written && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0
                               || mc_valid !== 1'b0) && (power_on_edges >= 5 || env.cycle > 8))
        env.fail("a manager valid or mc_valid before any CTRL.run write");

      // Lite handshake outputs move only at clk_lite edges, power-on aside, where they fall at once
      if (rst_n !== 1'b1 && lite_rst_n !== 1'b1)
        since_power_on = 0;
      else
        since_power_on++;
      lite_handshake = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
      if (since_power_on > 6 && last_phase === 1'b0 && lite_handshake !== last_lite_handshake)
        env.fail($sformatf("Lite handshake outputs went from %b to %b at a clk edge that is no clk_lite edge",
                           last_lite_handshake, lite_handshake));
      last_lite_handshake = lite_handshake;

      // The divider alternates from its first high cycle, except while both resets hold it
      if (rst_n === 1'b1 || lite_rst_n === 1'b1) begin
        if (divider_seen && lite_phase === last_phase)
          env.fail($sformatf("lite_phase %b in two cycles running", lite_phase));
        if (lite_phase === 1'b1)
          divider_seen = 1'b1;
      end else begin
        divider_seen = 1'b0;
      end
      last_phase = lite_phase;

      // A result on offer is held, unchanged, until it moves
      if (rst_n !== 1'b1) begin
        mc_waiting = 1'b0;
      end else begin
        if (mc_waiting && (mc_valid !== 1'b1 || mc_data !== mc_held))
          env.fail("mc_valid fell or mc_data changed before mc_ready");
        mc_waiting = mc_valid === 1'b1 && mc_ready !== 1'b1;
        mc_held = mc_data;
      end

      // Lite responses held until taken, on clk_lite edges
      if (lite_rst_n !== 1'b1 || rst_n !== 1'b1 && lite_rst_n !== 1'b1) begin
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else if (lite_phase === 1'b1) begin
        if (b_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held))
          env.fail("Lite BVALID fell or BRESP changed before BREADY");
        if (r_waiting && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held))
          env.fail("Lite RVALID fell or RDATA changed before RREADY");
        b_waiting = s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
        r_waiting = s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
        b_held = s_axil_bresp;
        r_held = {s_axil_rresp, s_axil_rdata};
      end
    end
  end

endmodule
