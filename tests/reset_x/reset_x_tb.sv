`timescale 1ns/1ps

// Power-on reset from X with no traffic: control outputs known once the reset has acted
module reset_x_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_EDGES = 16;
  localparam int RUN_EDGES = 80;

  // A register takes the power-on reset at clk edge 4: two synchronizer flops, the
  // domain's reset register, then the register itself.
  localparam int ACTED_EDGE = 4;

  // After the release, two synchronizer edges pass before the divider can start, and the
  // Lite reset then lasts at least four clk_lite cycles (eight clk edges).
  localparam int LITE_HOLD_EDGES = 2 + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Outputs
  logic [7:0]   scan_out;
  logic         lite_phase;
  logic         ed_ready;
  logic         mc_valid;
  logic [127:0] mc_data;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // Every input but the resets is held at 0: no traffic, and no ready offered.
  mvp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .lite_phase(lite_phase),
    .ed_valid(1'b0),
    .ed_ready(ed_ready),
    .ed_data(64'd0),
    .mc_valid(mc_valid),
    .mc_ready(1'b0),
    .mc_data(mc_data),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b0),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b0),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(2'd0),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(128'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(14'd0),
    .s_axil_awprot(3'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(14'd0),
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Bookkeeping
  int edge_count = 0;
  int samples = 0;
  int last_unknown[string];
  string fault_of[string];

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic void fault(string name, string text);
    if (!fault_of.exists(name)) begin
      fault_of[name] = text;
      $display("reset-x: %s %s", name, text);
    end
  endfunction

  // Known after the reset has acted
  function automatic void known(string name, logic [15:0] value, int width = 1);
    if ($isunknown(value)) begin
      last_unknown[name] = edge_count;
      if (edge_count >= ACTED_EDGE)
        fault(name, $sformatf("is %s after clk edge %0d", $sformatf("%b", value).substr(16 - width, 15), edge_count));
    end else if (!last_unknown.exists(name)) begin
      last_unknown[name] = -1;
    end
  endfunction

  // Held at exactly 0 up to the given edge
  function automatic void low_until(string name, logic value, int until_edge);
    if (edge_count >= ACTED_EDGE && edge_count <= until_edge && value !== 1'b0)
      fault(name, $sformatf("is %b after clk edge %0d, expected 0 to edge %0d", value, edge_count, until_edge));
  endfunction

  // Sampled at each falling edge, half a cycle after the registers change
  always @(negedge clk) begin
    int lite_end;
    int reset_end;
    lite_end = RESET_EDGES + LITE_HOLD_EDGES;
    reset_end = RESET_EDGES + 2;
    samples++;

    known("ed_ready", ed_ready);
    known("mc_valid", mc_valid);
    known("m_axi_awvalid", m_axi_awvalid);
    known("m_axi_wvalid", m_axi_wvalid);
    known("m_axi_wstrb", m_axi_wstrb, 16);
    known("m_axi_wlast", m_axi_wlast);
    known("m_axi_bready", m_axi_bready);
    known("m_axi_arvalid", m_axi_arvalid);
    known("m_axi_rready", m_axi_rready);
    known("s_axil_awready", s_axil_awready);
    known("s_axil_wready", s_axil_wready);
    known("s_axil_bvalid", s_axil_bvalid);
    known("s_axil_arready", s_axil_arready);
    known("s_axil_rvalid", s_axil_rvalid);
    known("lite_phase", lite_phase);

    // lite_live holds the Lite handshake low through power-on and the stretched Lite reset
    low_until("s_axil_awready", s_axil_awready, lite_end);
    low_until("s_axil_wready", s_axil_wready, lite_end);
    low_until("s_axil_bvalid", s_axil_bvalid, lite_end);
    low_until("s_axil_arready", s_axil_arready, lite_end);
    low_until("s_axil_rvalid", s_axil_rvalid, lite_end);

    // The core domain's handshake stays low while its reset lasts
    low_until("ed_ready", ed_ready, reset_end);

    // Without a CTRL.run write the core never starts, so nothing is sent or requested.
    low_until("mc_valid", mc_valid, RUN_EDGES);
    low_until("m_axi_awvalid", m_axi_awvalid, RUN_EDGES);
    low_until("m_axi_wvalid", m_axi_wvalid, RUN_EDGES);
    low_until("m_axi_arvalid", m_axi_arvalid, RUN_EDGES);
  end

  // Resets low from time 0, both released in the same cycle
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (RUN_EDGES - RESET_EDGES) @(posedge clk);
    @(negedge clk);
    #0.1;
    report();
    $finish;
  end

  function automatic void report();
    int latest = -1;
    string latest_name = "none";
    string names = "";
    foreach (last_unknown[name]) begin
      if (last_unknown[name] + 1 > latest) begin
        latest = last_unknown[name] + 1;
        latest_name = name;
      end
    end
    foreach (last_unknown[name]) names = {names, " ", name, " ", $sformatf("%0d", last_unknown[name] + 1)};
    $display("reset-x: known from clk edge:%s", names);
    names = "";
    if (last_unknown.num() != 15) fault("bench", $sformatf("sampled %0d of 15 outputs", last_unknown.num()));
    foreach (fault_of[name]) names = {names, names == "" ? "" : ", ", name, " ", fault_of[name]};
    if (fault_of.num() == 0)
      $display("reset-x PASS: 15 control outputs known from clk edge %0d (%s, limit %0d), Lite handshake 0 to edge %0d, %0d samples",
               latest, latest_name, ACTED_EDGE, RESET_EDGES + LITE_HOLD_EDGES, samples);
    else
      $display("reset-x FAIL: %0d of 15 control outputs: %s", fault_of.num(), names);
  endfunction

endmodule
