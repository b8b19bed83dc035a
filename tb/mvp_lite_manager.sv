// AXI4-Lite manager on clk_lite, which the bench finds through lite_phase
module mvp_lite_manager
  import mvp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        lite_phase,
  input  logic        lite_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [13:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [13:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int accesses = 0;
  int last_wait = 0;

  // Values as this edge samples them. A task resumed by the edge may already see the registers'
  // next values, so the tasks read these copies.
  logic phase_sampled;
  logic awready_sampled;
  logic wready_sampled;
  logic bvalid_sampled;
  logic [1:0] bresp_sampled;
  logic arready_sampled;
  logic rvalid_sampled;
  logic [31:0] rdata_sampled;
  logic [1:0] rresp_sampled;
  logic reset_sampled;
  event sampled;

  always @(posedge clk) begin
    phase_sampled = lite_phase;
    awready_sampled = awready;
    wready_sampled = wready;
    bvalid_sampled = bvalid;
    bresp_sampled = bresp;
    arready_sampled = arready;
    rvalid_sampled = rvalid;
    rdata_sampled = rdata;
    rresp_sampled = rresp;
    reset_sampled = lite_rst_n;
    -> sampled;
  end

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  // Returns just after the next clk edge that is also a clk_lite edge
  task automatic lite_edge();
    do
      @(sampled);
    while (phase_sampled !== 1'b1);
  endtask

  task automatic drop_all();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
  endtask

  // One write; 'now' raises the valids at once instead of after a clk_lite edge
  task automatic write(input bit [13:0] addr, input bit [31:0] data, output bit [1:0] resp,
                       output bit done, input bit now = 1'b0);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int waited = 0;
    done = 1'b0;
    resp = 2'b11;
    if (!now)
      lite_edge();
    awvalid <= 1'b1;
    awaddr <= addr;
    awprot <= 3'b000;
    wvalid <= 1'b1;
    wdata <= data;
    wstrb <= 4'hf;
    bready <= 1'b1;
    forever begin
      lite_edge();
      waited++;
      if (reset_sampled !== 1'b1) begin
        drop_all();
        return;
      end
      if (bvalid_sampled === 1'b1) begin
        if (!(aw_done && w_done))
          env.fail($sformatf("Lite BVALID before the write to %h was accepted", addr));
        resp = bresp_sampled;
        bready <= 1'b0;
        done = 1'b1;
        accesses++;
        last_wait = waited;
        if (bresp_sampled === 2'b00 && addr == 14'h000 && data[0])
          env.run_written = 1'b1;
        return;
      end
      if (awvalid && awready_sampled === 1'b1) begin
        aw_done = 1'b1;
        awvalid <= 1'b0;
      end
      if (wvalid && wready_sampled === 1'b1) begin
        w_done = 1'b1;
        wvalid <= 1'b0;
      end
    end
  endtask

  task automatic read(input bit [13:0] addr, output bit [31:0] data, output bit [1:0] resp,
                      output bit done, input bit now = 1'b0);
    bit ar_done = 1'b0;
    int waited = 0;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    if (!now)
      lite_edge();
    arvalid <= 1'b1;
    araddr <= addr;
    arprot <= 3'b000;
    rready <= 1'b1;
    forever begin
      lite_edge();
      waited++;
      if (reset_sampled !== 1'b1) begin
        drop_all();
        return;
      end
      if (rvalid_sampled === 1'b1) begin
        if (!ar_done)
          env.fail($sformatf("Lite RVALID before the read of %h was accepted", addr));
        data = rdata_sampled;
        resp = rresp_sampled;
        rready <= 1'b0;
        done = 1'b1;
        accesses++;
        last_wait = waited;
        return;
      end
      if (arvalid && arready_sampled === 1'b1) begin
        ar_done = 1'b1;
        arvalid <= 1'b0;
      end
    end
  endtask

endmodule
