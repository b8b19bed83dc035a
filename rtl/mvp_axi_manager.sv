// AXI4 manager for the memory port: collocated fills, write-back flushes and the AV1 row
// save and load, as bursts of 16 beats of 16 bytes. One read burst and one write burst
// are outstanding at most, and the W beats of a burst follow its AW handshake. A core
// reset alone makes it drain: no new address, the W beats still owed go out with WSTRB
// = 0 up to WLAST, and owed R and B responses are taken and dropped. Only the power-on
// reset clears the transaction state.
module mvp_axi_manager (
    input  logic clk,
    input  logic por_rst,
    input  logic core_rst,
    input  logic scan_en,

    // memory port
    input  logic               mp_req_valid,
    input  mvp_pkg::mp_kind_t  mp_req_kind,
    input  logic [31:0]        mp_req_addr,
    output logic               mp_req_ready,
    output logic               mp_rbeat_valid,
    output logic [7:0]         mp_rbeat_index,
    output logic [95:0]        mp_rbeat_data,
    output logic               mp_rbeat_err,
    input  logic               mp_wbeat_valid,
    input  logic [95:0]        mp_wbeat_data,
    output logic               mp_wbeat_ready,
    output logic               mp_done,
    output logic               axi_rd_err,
    output logic               axi_wr_err,

    // AXI4 write address
    output logic               m_axi_awvalid,
    input  logic               m_axi_awready,
    output logic [31:0]        m_axi_awaddr,
    output logic [7:0]         m_axi_awlen,
    output logic [2:0]         m_axi_awsize,
    output logic [1:0]         m_axi_awburst,
    output logic [3:0]         m_axi_awcache,
    output logic [2:0]         m_axi_awprot,

    // AXI4 write data
    output logic               m_axi_wvalid,
    input  logic               m_axi_wready,
    output logic [127:0]       m_axi_wdata,
    output logic [15:0]        m_axi_wstrb,
    output logic               m_axi_wlast,

    // AXI4 write response
    input  logic               m_axi_bvalid,
    output logic               m_axi_bready,
    input  logic [1:0]         m_axi_bresp,

    // AXI4 read address
    output logic               m_axi_arvalid,
    input  logic               m_axi_arready,
    output logic [31:0]        m_axi_araddr,
    output logic [7:0]         m_axi_arlen,
    output logic [2:0]         m_axi_arsize,
    output logic [1:0]         m_axi_arburst,
    output logic [3:0]         m_axi_arcache,
    output logic [2:0]         m_axi_arprot,

    // AXI4 read data
    input  logic               m_axi_rvalid,
    output logic               m_axi_rready,
    input  logic [127:0]       m_axi_rdata,
    input  logic [1:0]         m_axi_rresp,
    input  logic               m_axi_rlast
);

    import mvp_pkg::*;

    localparam logic [4:0] BEATS_PER_BURST = 5'd16;

    // fixed request attributes
    assign m_axi_awlen = 8'd15;
    assign m_axi_awsize = 3'b100;
    assign m_axi_awburst = 2'b01;
    assign m_axi_awcache = 4'b0011;
    assign m_axi_awprot = 3'b000;
    assign m_axi_arlen = 8'd15;
    assign m_axi_arsize = 3'b100;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot = 3'b000;

    // operation state
    logic        op_active;
    logic        op_write;
    logic [4:0]  bursts_total;
    logic [4:0]  bursts_issued;
    logic [23:0] burst_addr;
    logic [23:0] address_q;
    logic        draining;
    logic        discard;

    logic        ar_valid_q;
    logic        r_wait;
    logic        aw_valid_q;
    logic        b_wait;
    logic [4:0]  w_to_load;
    logic        w_valid_q;
    logic        w_last_q;
    logic        w_strobe_q;
    logic [95:0] w_data_q;
    logic [7:0]  r_index;
    logic        ready_q;
    logic        done_q;
    logic        resp_ready_q;

    logic request;
    logic ar_fire;
    logic r_fire;
    logic aw_fire;
    logic w_fire;
    logic b_fire;
    logic outstanding;
    logic more_bursts;
    logic op_end;
    logic next_address;

    assign discard = draining | core_rst;
    assign request = mp_req_valid & mp_req_ready;
    assign ar_fire = ar_valid_q & m_axi_arready;
    assign r_fire = m_axi_rvalid & resp_ready_q;
    assign aw_fire = aw_valid_q & m_axi_awready;
    assign w_fire = w_valid_q & m_axi_wready;
    assign b_fire = m_axi_bvalid & resp_ready_q;

    assign outstanding = ar_valid_q | r_wait | aw_valid_q | b_wait;
    assign more_bursts = bursts_issued != bursts_total;
    assign op_end = op_active & !outstanding & (!more_bursts | discard);
    assign next_address = op_active & !outstanding & more_bursts & !discard;

    // operation
    always_ff @(posedge clk) begin
        if (por_rst) begin
            op_active <= 1'b0;
        end else if (request) begin
            op_active <= 1'b1;
        end else if (op_end) begin
            op_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            op_write <= mp_req_kind == MP_WBFLUSH || mp_req_kind == MP_ROWSAVE;
            case (mp_req_kind)
                MP_FILL: bursts_total <= 5'd16;
                MP_WBFLUSH: bursts_total <= 5'd4;
                default: bursts_total <= 5'd2;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            bursts_issued <= '0;
        end else if (request) begin
            bursts_issued <= '0;
        end else if (next_address) begin
            bursts_issued <= bursts_issued + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            burst_addr <= mp_req_addr[31:8];
        end else if (next_address) begin
            burst_addr <= burst_addr + 24'd1;
        end
    end

    // a core reset alone finishes the bursts already started and nothing more
    always_ff @(posedge clk) begin
        if (por_rst) begin
            draining <= 1'b0;
        end else if (core_rst && op_active && !op_end) begin
            draining <= 1'b1;
        end else if (op_end || !op_active) begin
            draining <= 1'b0;
        end
    end

    assign mp_req_ready = ready_q;

    always_ff @(posedge clk) begin
        if (por_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= !core_rst && !draining && !request && (!op_active || op_end);
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            done_q <= 1'b0;
        end else begin
            done_q <= op_end && !discard;
        end
    end

    assign mp_done = done_q;

    // read address
    always_ff @(posedge clk) begin
        if (por_rst) begin
            ar_valid_q <= 1'b0;
        end else if (next_address && !op_write) begin
            ar_valid_q <= 1'b1;
        end else if (ar_fire) begin
            ar_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (next_address) begin
            address_q <= burst_addr;
        end
    end

    assign m_axi_arvalid = ar_valid_q;
    assign m_axi_araddr = {address_q, 8'd0};

    // read data
    always_ff @(posedge clk) begin
        if (por_rst) begin
            r_wait <= 1'b0;
        end else if (ar_fire) begin
            r_wait <= 1'b1;
        end else if (r_fire && m_axi_rlast) begin
            r_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            r_index <= '0;
        end else if (r_fire) begin
            r_index <= r_index + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            mp_rbeat_valid <= 1'b0;
            axi_rd_err <= 1'b0;
        end else begin
            mp_rbeat_valid <= r_fire && !discard;
            axi_rd_err <= r_fire && !discard && m_axi_rresp != 2'b00;
        end
    end

    logic beat_clk;

    mvp_clock_gate u_beat_gate (
        .clk(clk),
        .en(r_fire),
        .test_en(scan_en),
        .gclk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        mp_rbeat_index <= r_index;
        mp_rbeat_data <= m_axi_rdata[95:0];
        mp_rbeat_err <= m_axi_rresp != 2'b00;
    end

    // write address
    always_ff @(posedge clk) begin
        if (por_rst) begin
            aw_valid_q <= 1'b0;
        end else if (next_address && op_write) begin
            aw_valid_q <= 1'b1;
        end else if (aw_fire) begin
            aw_valid_q <= 1'b0;
        end
    end

    assign m_axi_awvalid = aw_valid_q;
    assign m_axi_awaddr = {address_q, 8'd0};

    // write beats from the mem unit wait in a two-entry buffer
    logic [1:0][95:0] wbuf;
    logic [1:0]  wbuf_count;
    logic [1:0]  wbuf_count_next;
    logic        wbuf_write_ptr;
    logic        wbuf_read_ptr;
    logic        wbuf_push;
    logic        wbuf_pop;
    logic        w_load;
    logic [6:0]  beats_taken;
    logic [6:0]  beats_taken_next;
    logic [6:0]  beats_total;
    logic        wready_q;

    assign wbuf_push = mp_wbeat_valid & wready_q & !discard;
    assign w_load = (w_to_load != 5'd0) && (!w_valid_q || m_axi_wready) && (wbuf_count != 2'd0 || discard);
    assign wbuf_pop = w_load & !discard;
    assign wbuf_count_next = wbuf_count + {1'b0, wbuf_push} - {1'b0, wbuf_pop};
    assign beats_taken_next = beats_taken + {6'd0, wbuf_push};
    assign beats_total = 7'(bursts_total) << 4;

    always_ff @(posedge clk) begin
        if (por_rst || core_rst) begin
            wbuf_count <= '0;
            wbuf_write_ptr <= 1'b0;
            wbuf_read_ptr <= 1'b0;
        end else begin
            wbuf_count <= wbuf_count_next;
            if (wbuf_push) begin
                wbuf_write_ptr <= ~wbuf_write_ptr;
            end
            if (wbuf_pop) begin
                wbuf_read_ptr <= ~wbuf_read_ptr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (wbuf_push) begin
            wbuf[wbuf_write_ptr] <= mp_wbeat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            beats_taken <= '0;
        end else begin
            beats_taken <= beats_taken_next;
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            wready_q <= 1'b0;
        end else begin
            wready_q <= op_active && op_write && !discard && !request
                && beats_taken_next < beats_total && wbuf_count_next != 2'd2;
        end
    end

    assign mp_wbeat_ready = wready_q;

    // write data: sixteen beats owed after each AW handshake
    always_ff @(posedge clk) begin
        if (por_rst) begin
            w_to_load <= '0;
        end else if (aw_fire) begin
            w_to_load <= BEATS_PER_BURST;
        end else if (w_load) begin
            w_to_load <= w_to_load - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            w_valid_q <= 1'b0;
        end else if (w_load) begin
            w_valid_q <= 1'b1;
        end else if (w_fire) begin
            w_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (w_load) begin
            w_data_q <= wbuf[wbuf_read_ptr];
        end
    end

    // WLAST and WSTRB are control outputs, so they are known from reset on
    always_ff @(posedge clk) begin
        if (por_rst) begin
            w_last_q <= 1'b0;
            w_strobe_q <= 1'b1;
        end else if (w_load) begin
            w_last_q <= w_to_load == 5'd1;
            w_strobe_q <= !discard;
        end
    end

    assign m_axi_wvalid = w_valid_q;
    assign m_axi_wdata = {32'd0, w_data_q};
    assign m_axi_wstrb = {16{w_strobe_q}};
    assign m_axi_wlast = w_last_q;

    // write response
    always_ff @(posedge clk) begin
        if (por_rst) begin
            b_wait <= 1'b0;
        end else if (aw_fire) begin
            b_wait <= 1'b1;
        end else if (b_fire) begin
            b_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (por_rst) begin
            axi_wr_err <= 1'b0;
        end else begin
            axi_wr_err <= b_fire && !discard && m_axi_bresp != 2'b00;
        end
    end

    // always ready for responses, also while draining
    always_ff @(posedge clk) begin
        resp_ready_q <= !por_rst;
    end

    assign m_axi_rready = resp_ready_q;
    assign m_axi_bready = resp_ready_q;

endmodule
