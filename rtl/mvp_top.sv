// Eglantine-MVP motion vector predictor, top level
module mvp_top #(
    parameter int LANES = 8
) (
    // clocks, resets and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lite_rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    output logic         lite_phase,

    // entropy decoder records
    input  logic         ed_valid,
    output logic         ed_ready,
    input  logic [63:0]  ed_data,

    // motion compensation results
    output logic         mc_valid,
    input  logic         mc_ready,
    output logic [127:0] mc_data,

    // AXI4 manager: write address
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [31:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic [3:0]   m_axi_awcache,
    output logic [2:0]   m_axi_awprot,

    // AXI4 manager: write data
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,

    // AXI4 manager: write response
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [1:0]   m_axi_bresp,

    // AXI4 manager: read address
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [31:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic [3:0]   m_axi_arcache,
    output logic [2:0]   m_axi_arprot,

    // AXI4 manager: read data
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,

    // AXI4-Lite subordinate on clk_lite
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [13:0]  s_axil_awaddr,
    input  logic [2:0]   s_axil_awprot,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [13:0]  s_axil_araddr,
    input  logic [2:0]   s_axil_arprot,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp
);

    import mvp_pkg::*;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk_lite;
    logic core_rst;
    logic core_rst_early;
    logic por_rst;
    logic lite_rst;
    logic lite_rst_early;
    logic lite_live;

    mvp_clock_reset u_clkrst (
        .clk(clk),
        .rst_n(rst_n),
        .lite_rst_n(lite_rst_n),
        .scan_en(scan_en),
        .clk_lite(clk_lite),
        .lite_phase(lite_phase),
        .core_rst(core_rst),
        .core_rst_early(core_rst_early),
        .por_rst(por_rst),
        .lite_rst(lite_rst),
        .lite_rst_early(lite_rst_early),
        .lite_live(lite_live)
    );

    // Scan chains are stitched in layout.
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // AXI4-Lite registers
    // ------------------------------------------------------------------

    logic         lite_awready;
    logic         lite_wready;
    logic         lite_bvalid;
    logic         lite_arready;
    logic         lite_rvalid;

    logic         start;
    logic         stop;
    logic [8:0]   start_pc;
    cfg_t         cfg_lite;
    logic         ucode_wr_valid;
    logic [8:0]   ucode_wr_addr;
    logic [127:0] ucode_wr_data;
    logic         ucode_rd_valid;
    logic [8:0]   ucode_rd_addr;
    logic         ucode_rd_done;
    logic         ucode_rd_error;
    logic [127:0] ucode_rd_data;

    logic         status_running;
    logic         status_halted;
    logic         status_word_error;
    logic         status_read_error;
    logic         status_write_error;
    logic         status_bank_conflict;
    logic [15:0]  result_count;

    mvp_axil_csr u_lite (
        .clk(clk),
        .clk_lite(clk_lite),
        .lite_rst(lite_rst),
        .lite_rst_early(lite_rst_early),
        .lite_live(lite_live),
        .core_rst(core_rst),
        .core_rst_early(core_rst_early),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(lite_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(lite_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_bvalid(lite_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(lite_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(lite_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .status_running(status_running),
        .status_halted(status_halted),
        .status_word_error(status_word_error),
        .status_read_error(status_read_error),
        .status_write_error(status_write_error),
        .status_bank_conflict(status_bank_conflict),
        .status_result_count(result_count),
        .start(start),
        .stop(stop),
        .start_pc(start_pc),
        .cfg(cfg_lite),
        .ucode_wr_valid(ucode_wr_valid),
        .ucode_wr_addr(ucode_wr_addr),
        .ucode_wr_data(ucode_wr_data),
        .ucode_rd_valid(ucode_rd_valid),
        .ucode_rd_addr(ucode_rd_addr),
        .ucode_rd_done(ucode_rd_done),
        .ucode_rd_error(ucode_rd_error),
        .ucode_rd_data(ucode_rd_data)
    );

    // The Lite handshakes are held low until the stretched Lite reset is over, because
    // clk_lite has no edges during the power-on reset.
    assign s_axil_awready = lite_awready & lite_live;
    assign s_axil_wready = lite_wready & lite_live;
    assign s_axil_bvalid = lite_bvalid & lite_live;
    assign s_axil_arready = lite_arready & lite_live;
    assign s_axil_rvalid = lite_rvalid & lite_live;

    // ------------------------------------------------------------------
    // Record input
    // ------------------------------------------------------------------

    logic        rec_valid;
    logic [63:0] rec_header;
    logic [63:0] rec_payload;
    logic        rec_pop;

    mvp_record_in u_rec (
        .clk(clk),
        .rst(core_rst),
        .rst_early(core_rst_early),
        .scan_en(scan_en),
        .ed_valid(ed_valid),
        .ed_ready(ed_ready),
        .ed_data(ed_data),
        .rec_valid(rec_valid),
        .rec_header(rec_header),
        .rec_payload(rec_payload),
        .rec_pop(rec_pop)
    );

    // ------------------------------------------------------------------
    // Sequencer and vector registers
    // ------------------------------------------------------------------

    slot_t        slot_a;
    slot_t        slot_b;
    slot_t        slot_c;
    logic         issue_a;
    logic         issue_b;
    logic         issue_c;
    rec_t         rec;
    cfg_t         cfg;
    logic [27:0]  pair_mask;
    logic [1:0]   br_va;
    logic [1:0]   br_vb;
    logic         started;
    logic         send_issue;
    logic         out_space;

    lane_t [LANES-1:0] a_va_data;
    lane_t [LANES-1:0] b_va_data;
    lane_t [LANES-1:0] c_va_data;
    lane_t [LANES-1:0] c_vb_data;
    lane_t [LANES-1:0] br_va_data;
    lane_t [LANES-1:0] br_vb_data;
    logic [3:0][LANES-1:0] avail;

    logic              mem_wb_valid;
    logic [1:0]        mem_wb_vd;
    logic [LANES-1:0]  mem_wb_lanes;
    lane_t [LANES-1:0] mem_wb_data;
    logic              arith_wb_valid;
    logic [1:0]        arith_wb_vd;
    logic [LANES-1:0]  arith_wb_lanes;
    lane_t [LANES-1:0] arith_wb_data;
    logic              arith_wb2_valid;
    logic [1:0]        arith_wb2_vd;
    logic [LANES-1:0]  arith_wb2_lanes;
    lane_t [LANES-1:0] arith_wb2_data;
    logic              list_wb_valid;
    logic [1:0]        list_wb_vd;
    logic [LANES-1:0]  list_wb_lanes;
    lane_t [LANES-1:0] list_wb_data;
    logic              list_wb2_valid;
    logic [1:0]        list_wb2_vd;
    logic [LANES-1:0]  list_wb2_lanes;
    lane_t [LANES-1:0] list_wb2_data;

    logic         mem_busy;
    logic         arith_busy;
    logic         nbr_pending;
    logic         memport_busy;
    logic         fill_busy;
    logic         scratch_busy;
    logic         bank_conflict;
    logic         axi_rd_err;
    logic         axi_wr_err;

    mvp_sequencer #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .start(start),
        .stop(stop),
        .start_pc(start_pc),
        .cfg_in(cfg_lite),
        .ucode_wr_valid(ucode_wr_valid),
        .ucode_wr_addr(ucode_wr_addr),
        .ucode_wr_data(ucode_wr_data),
        .ucode_rd_valid(ucode_rd_valid),
        .ucode_rd_addr(ucode_rd_addr),
        .ucode_rd_done(ucode_rd_done),
        .ucode_rd_error(ucode_rd_error),
        .ucode_rd_data(ucode_rd_data),
        .status_running(status_running),
        .status_halted(status_halted),
        .status_word_error(status_word_error),
        .status_read_error(status_read_error),
        .status_write_error(status_write_error),
        .status_bank_conflict(status_bank_conflict),
        .started(started),
        .rec_valid(rec_valid),
        .rec_header(rec_header),
        .rec_payload(rec_payload),
        .rec_pop(rec_pop),
        .slot_a(slot_a),
        .slot_b(slot_b),
        .slot_c(slot_c),
        .issue_a(issue_a),
        .issue_b(issue_b),
        .issue_c(issue_c),
        .rec(rec),
        .cfg(cfg),
        .pair_mask(pair_mask),
        .br_va(br_va),
        .br_vb(br_vb),
        .br_va_data(br_va_data),
        .br_vb_data(br_vb_data),
        .avail(avail),
        .mem_wb_valid(mem_wb_valid),
        .mem_wb_vd(mem_wb_vd),
        .arith_wb_valid(arith_wb_valid),
        .arith_wb_vd(arith_wb_vd),
        .arith_wb2_valid(arith_wb2_valid),
        .arith_wb2_vd(arith_wb2_vd),
        .list_wb_valid(list_wb_valid),
        .list_wb_vd(list_wb_vd),
        .list_wb2_valid(list_wb2_valid),
        .list_wb2_vd(list_wb2_vd),
        .mem_busy(mem_busy),
        .arith_busy(arith_busy),
        .nbr_pending(nbr_pending),
        .memport_busy(memport_busy),
        .fill_busy(fill_busy),
        .scratch_busy(scratch_busy),
        .bank_conflict(bank_conflict),
        .axi_rd_err(axi_rd_err),
        .axi_wr_err(axi_wr_err),
        .out_space(out_space),
        .send_issue(send_issue)
    );

    mvp_vector_regs #(
        .LANES(LANES)
    ) u_vrf (
        .clk(clk),
        .scan_en(scan_en),
        .mem_wb_valid(mem_wb_valid),
        .mem_wb_vd(mem_wb_vd),
        .mem_wb_lanes(mem_wb_lanes),
        .mem_wb_data(mem_wb_data),
        .arith_wb_valid(arith_wb_valid),
        .arith_wb_vd(arith_wb_vd),
        .arith_wb_lanes(arith_wb_lanes),
        .arith_wb_data(arith_wb_data),
        .arith_wb2_valid(arith_wb2_valid),
        .arith_wb2_vd(arith_wb2_vd),
        .arith_wb2_lanes(arith_wb2_lanes),
        .arith_wb2_data(arith_wb2_data),
        .list_wb_valid(list_wb_valid),
        .list_wb_vd(list_wb_vd),
        .list_wb_lanes(list_wb_lanes),
        .list_wb_data(list_wb_data),
        .list_wb2_valid(list_wb2_valid),
        .list_wb2_vd(list_wb2_vd),
        .list_wb2_lanes(list_wb2_lanes),
        .list_wb2_data(list_wb2_data),
        .a_va(slot_a.va),
        .b_va(slot_b.va),
        .c_va(slot_c.va),
        .c_vb(slot_c.vb),
        .br_va(br_va),
        .br_vb(br_vb),
        .a_va_data(a_va_data),
        .b_va_data(b_va_data),
        .c_va_data(c_va_data),
        .c_vb_data(c_vb_data),
        .br_va_data(br_va_data),
        .br_vb_data(br_vb_data),
        .avail(avail)
    );

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------

    logic              mp_req_valid;
    mp_kind_t          mp_req_kind;
    logic [31:0]       mp_req_addr;
    logic              mp_req_ready;
    logic              mp_rbeat_valid;
    logic [7:0]        mp_rbeat_index;
    logic [95:0]       mp_rbeat_data;
    logic              mp_rbeat_err;
    logic              mp_wbeat_valid;
    logic [95:0]       mp_wbeat_data;
    logic              mp_wbeat_ready;
    logic              mp_done;

    mvp_mem_unit #(
        .LANES(LANES)
    ) u_mem (
        .clk(clk),
        .rst(core_rst),
        .por_rst(por_rst),
        .scan_en(scan_en),
        .slot(slot_a),
        .issue(issue_a),
        .src_a(a_va_data),
        .src_b('0),
        .rec(rec),
        .cfg(cfg),
        .wb_valid(mem_wb_valid),
        .wb_vd(mem_wb_vd),
        .wb_lanes(mem_wb_lanes),
        .wb_data(mem_wb_data),
        .busy(mem_busy),
        .nbr_pending(nbr_pending),
        .memport_busy(memport_busy),
        .fill_busy(fill_busy),
        .scratch_busy(scratch_busy),
        .bank_conflict(bank_conflict),
        .mp_req_valid(mp_req_valid),
        .mp_req_kind(mp_req_kind),
        .mp_req_addr(mp_req_addr),
        .mp_req_ready(mp_req_ready),
        .mp_rbeat_valid(mp_rbeat_valid),
        .mp_rbeat_index(mp_rbeat_index),
        .mp_rbeat_data(mp_rbeat_data),
        .mp_rbeat_err(mp_rbeat_err),
        .mp_wbeat_valid(mp_wbeat_valid),
        .mp_wbeat_data(mp_wbeat_data),
        .mp_wbeat_ready(mp_wbeat_ready),
        .mp_done(mp_done)
    );

    mvp_arith_unit #(
        .LANES(LANES)
    ) u_arith (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .slot(slot_b),
        .issue(issue_b),
        .src_a(b_va_data),
        .rec(rec),
        .cfg(cfg),
        .busy(arith_busy),
        .wb_valid(arith_wb_valid),
        .wb_vd(arith_wb_vd),
        .wb_lanes(arith_wb_lanes),
        .wb_data(arith_wb_data),
        .wb2_valid(arith_wb2_valid),
        .wb2_vd(arith_wb2_vd),
        .wb2_lanes(arith_wb2_lanes),
        .wb2_data(arith_wb2_data)
    );

    logic         send_valid;
    logic [127:0] send_data;

    mvp_list_unit #(
        .LANES(LANES)
    ) u_list (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .slot(slot_c),
        .issue(issue_c),
        .src_a(c_va_data),
        .src_b(c_vb_data),
        .rec(rec),
        .cfg(cfg),
        .pair_mask(pair_mask),
        .wb_valid(list_wb_valid),
        .wb_vd(list_wb_vd),
        .wb_lanes(list_wb_lanes),
        .wb_data(list_wb_data),
        .wb2_valid(list_wb2_valid),
        .wb2_vd(list_wb2_vd),
        .wb2_lanes(list_wb2_lanes),
        .wb2_data(list_wb2_data),
        .send_valid(send_valid),
        .send_data(send_data)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    mvp_output u_out (
        .clk(clk),
        .rst(core_rst),
        .rst_early(core_rst_early),
        .scan_en(scan_en),
        .start(started),
        .send_issue(send_issue),
        .send_valid(send_valid),
        .send_data(send_data),
        .out_space(out_space),
        .result_count(result_count),
        .mc_valid(mc_valid),
        .mc_ready(mc_ready),
        .mc_data(mc_data)
    );

    // ------------------------------------------------------------------
    // AXI4 manager
    // ------------------------------------------------------------------

    mvp_axi_manager u_axi (
        .clk(clk),
        .por_rst(por_rst),
        .core_rst(core_rst),
        .scan_en(scan_en),
        .mp_req_valid(mp_req_valid),
        .mp_req_kind(mp_req_kind),
        .mp_req_addr(mp_req_addr),
        .mp_req_ready(mp_req_ready),
        .mp_rbeat_valid(mp_rbeat_valid),
        .mp_rbeat_index(mp_rbeat_index),
        .mp_rbeat_data(mp_rbeat_data),
        .mp_rbeat_err(mp_rbeat_err),
        .mp_wbeat_valid(mp_wbeat_valid),
        .mp_wbeat_data(mp_wbeat_data),
        .mp_wbeat_ready(mp_wbeat_ready),
        .mp_done(mp_done),
        .axi_rd_err(axi_rd_err),
        .axi_wr_err(axi_wr_err),
        .m_axi_awvalid(m_axi_awvalid),
        .m_axi_awready(m_axi_awready),
        .m_axi_awaddr(m_axi_awaddr),
        .m_axi_awlen(m_axi_awlen),
        .m_axi_awsize(m_axi_awsize),
        .m_axi_awburst(m_axi_awburst),
        .m_axi_awcache(m_axi_awcache),
        .m_axi_awprot(m_axi_awprot),
        .m_axi_wvalid(m_axi_wvalid),
        .m_axi_wready(m_axi_wready),
        .m_axi_wdata(m_axi_wdata),
        .m_axi_wstrb(m_axi_wstrb),
        .m_axi_wlast(m_axi_wlast),
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bresp(m_axi_bresp),
        .m_axi_arvalid(m_axi_arvalid),
        .m_axi_arready(m_axi_arready),
        .m_axi_araddr(m_axi_araddr),
        .m_axi_arlen(m_axi_arlen),
        .m_axi_arsize(m_axi_arsize),
        .m_axi_arburst(m_axi_arburst),
        .m_axi_arcache(m_axi_arcache),
        .m_axi_arprot(m_axi_arprot),
        .m_axi_rvalid(m_axi_rvalid),
        .m_axi_rready(m_axi_rready),
        .m_axi_rdata(m_axi_rdata),
        .m_axi_rresp(m_axi_rresp),
        .m_axi_rlast(m_axi_rlast)
    );

endmodule
