// AXI4-Lite registers, microcode window and the run commands into the core.
// The Lite side runs on clk_lite and serves one write and one read at a time. A write
// address is sampled before AWREADY rises, so the microcode window can be refused while
// the core is in reset. Commands cross into the core as toggles whose core-side copies
// follow the Lite reset values while the Lite domain is in reset, so neither domain's
// reset can make a command.
module mvp_axil_csr (
    input  logic clk,
    input  logic clk_lite,
    input  logic lite_rst,
    input  logic lite_rst_early,
    input  logic lite_live,
    input  logic core_rst,
    input  logic core_rst_early,

    // AXI4-Lite subordinate
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [13:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [13:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    // status from the core
    input  logic         status_running,
    input  logic         status_halted,
    input  logic         status_word_error,
    input  logic         status_read_error,
    input  logic         status_write_error,
    input  logic         status_bank_conflict,
    input  logic [15:0]  status_result_count,

    // commands and configuration into the core (clk)
    output logic         start,
    output logic         stop,
    output logic [8:0]   start_pc,
    output mvp_pkg::cfg_t cfg,

    // microcode port into the core (clk)
    output logic         ucode_wr_valid,
    output logic [8:0]   ucode_wr_addr,
    output logic [127:0] ucode_wr_data,
    output logic         ucode_rd_valid,
    output logic [8:0]   ucode_rd_addr,
    input  logic         ucode_rd_done,
    input  logic         ucode_rd_error,
    input  logic [127:0] ucode_rd_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // register word addresses (byte address bits 13:2)
    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h001;
    localparam logic [11:0] ADDR_START_PC = 12'h002;
    localparam logic [11:0] ADDR_CONFIG = 12'h003;
    localparam logic [11:0] ADDR_PIC_WIDTH = 12'h004;
    localparam logic [11:0] ADDR_COL_BASE = 12'h005;
    localparam logic [11:0] ADDR_WB_BASE = 12'h006;
    localparam logic [11:0] ADDR_ROW_BASE = 12'h007;
    localparam logic [11:0] ADDR_DIST = 12'h010;

    logic core_in_reset;
    assign core_in_reset = core_rst | core_rst_early;

    // ------------------------------------------------------------------
    // Lite-side registers
    // ------------------------------------------------------------------

    logic         ctrl_run;
    logic [8:0]   reg_start_pc;
    logic [2:0]   reg_ctu_log2;
    logic [3:0]   reg_num_ref_m1;
    logic [10:0]  reg_pic_width;
    logic [23:0]  reg_col_base;
    logic [23:0]  reg_wb_base;
    logic [23:0]  reg_row_base;
    logic [7:0][31:0] reg_dist;
    logic [2:0][31:0] staging;
    logic [31:0]  piece3;
    logic [8:0]   wr_word;

    logic start_toggle;
    logic stop_toggle;
    logic wr_toggle;
    logic rd_toggle;
    logic rd_ack_seen;
    logic [8:0] rd_word;
    logic [1:0] rd_piece;
    logic rd_wait;

    // handshake state
    logic         awready_q;
    logic         aw_held;
    logic [13:0]  aw_addr;
    logic         wready_q;
    logic         bvalid_q;
    logic [1:0]   bresp_q;
    logic         arready_q;
    logic         rvalid_q;
    logic [31:0]  rdata_q;
    logic [1:0]   rresp_q;

    logic aw_fire;
    logic w_fire;
    logic b_fire;
    logic ar_fire;
    logic r_fire;

    assign aw_fire = s_axil_awvalid & awready_q & lite_live;
    assign w_fire = s_axil_wvalid & wready_q & lite_live;
    assign b_fire = bvalid_q & s_axil_bready & lite_live;
    assign ar_fire = s_axil_arvalid & arready_q & lite_live;
    assign r_fire = rvalid_q & s_axil_rready & lite_live;

    // core-side copies read back by the Lite side
    logic         rd_ack;
    logic         rd_error_q;
    logic [31:0]  rd_piece_data;

    // address decode
    logic aw_ucode;
    logic ar_ucode;
    logic [11:0] aw_word;
    logic [11:0] ar_word;

    assign aw_ucode = aw_addr[13];
    assign ar_ucode = s_axil_araddr[13];
    assign aw_word = aw_addr[13:2];
    assign ar_word = s_axil_araddr[13:2];

    // write address: sampled while valid, ready one cycle later
    always_ff @(posedge clk_lite) begin
        if (lite_rst_early) begin
            awready_q <= 1'b0;
        end else if (awready_q) begin
            awready_q <= 1'b0;
        end else if (s_axil_awvalid && !aw_held && !bvalid_q) begin
            awready_q <= !(s_axil_awaddr[13] && core_in_reset);
        end
    end

    always_ff @(posedge clk_lite) begin
        if (lite_rst) begin
            aw_held <= 1'b0;
        end else if (aw_fire) begin
            aw_held <= 1'b1;
        end else if (w_fire) begin
            aw_held <= 1'b0;
        end
    end

    always_ff @(posedge clk_lite) begin
        if (aw_fire) begin
            aw_addr <= s_axil_awaddr;
        end
    end

    // write data waits for its address
    always_ff @(posedge clk_lite) begin
        if (lite_rst_early) begin
            wready_q <= 1'b0;
        end else if (wready_q) begin
            wready_q <= 1'b0;
        end else if (s_axil_wvalid && aw_held) begin
            wready_q <= !(aw_ucode && core_in_reset);
        end
    end

    // register writes
    logic write_ok;

    always_comb begin
        write_ok = 1'b1;
        if (aw_ucode) begin
            write_ok = !status_running && !core_in_reset;
        end else if (aw_word >= ADDR_DIST && aw_word < ADDR_DIST + 12'd8) begin
            write_ok = 1'b1;
        end else begin
            case (aw_word)
                ADDR_CTRL: write_ok = 1'b1;
                ADDR_START_PC: write_ok = 1'b1;
                ADDR_CONFIG: write_ok = 1'b1;
                ADDR_PIC_WIDTH: write_ok = 1'b1;
                ADDR_COL_BASE: write_ok = 1'b1;
                ADDR_WB_BASE: write_ok = 1'b1;
                ADDR_ROW_BASE: write_ok = 1'b1;
                default: write_ok = 1'b0;
            endcase
        end
    end

    always_ff @(posedge clk_lite) begin
        if (lite_rst) begin
            ctrl_run <= 1'b0;
            reg_start_pc <= '0;
            reg_ctu_log2 <= '0;
            reg_num_ref_m1 <= '0;
            reg_pic_width <= '0;
            reg_col_base <= '0;
            reg_wb_base <= '0;
            reg_row_base <= '0;
            reg_dist <= '0;
            start_toggle <= 1'b0;
            stop_toggle <= 1'b0;
            wr_toggle <= 1'b0;
        end else if (w_fire && write_ok) begin
            if (aw_ucode) begin
                if (aw_addr[3:2] == 2'd3) begin
                    wr_toggle <= ~wr_toggle;
                end
            end else if (aw_word >= ADDR_DIST) begin
                reg_dist[aw_word[2:0]] <= s_axil_wdata;
            end else begin
                case (aw_word)
                    ADDR_CTRL: begin
                        ctrl_run <= s_axil_wdata[0];
                        if (s_axil_wdata[0]) begin
                            start_toggle <= ~start_toggle;
                        end else begin
                            stop_toggle <= ~stop_toggle;
                        end
                    end
                    ADDR_START_PC: reg_start_pc <= s_axil_wdata[8:0];
                    ADDR_CONFIG: begin
                        reg_ctu_log2 <= s_axil_wdata[2:0];
                        reg_num_ref_m1 <= s_axil_wdata[7:4];
                    end
                    ADDR_PIC_WIDTH: reg_pic_width <= s_axil_wdata[10:0];
                    ADDR_COL_BASE: reg_col_base <= s_axil_wdata[31:8];
                    ADDR_WB_BASE: reg_wb_base <= s_axil_wdata[31:8];
                    ADDR_ROW_BASE: reg_row_base <= s_axil_wdata[31:8];
                    default: ;
                endcase
            end
        end
    end

    // staged pieces keep their values through both resets
    always_ff @(posedge clk_lite) begin
        if (w_fire && write_ok && aw_ucode) begin
            case (aw_addr[3:2])
                2'd0: staging[0] <= s_axil_wdata;
                2'd1: staging[1] <= s_axil_wdata;
                2'd2: staging[2] <= s_axil_wdata;
                default: begin
                    piece3 <= s_axil_wdata;
                    wr_word <= aw_addr[12:4];
                end
            endcase
        end
    end

    // write response
    always_ff @(posedge clk_lite) begin
        if (lite_rst_early) begin
            bvalid_q <= 1'b0;
        end else if (w_fire) begin
            bvalid_q <= 1'b1;
        end else if (b_fire) begin
            bvalid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_lite) begin
        if (w_fire) begin
            bresp_q <= write_ok ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // read address: sampled while valid, ready one cycle later
    always_ff @(posedge clk_lite) begin
        if (lite_rst_early) begin
            arready_q <= 1'b0;
        end else if (arready_q) begin
            arready_q <= 1'b0;
        end else if (s_axil_arvalid && !rvalid_q && !rd_wait) begin
            arready_q <= !(s_axil_araddr[13] && core_in_reset);
        end
    end

    // register reads
    logic [31:0] read_value;
    logic read_ok;

    always_comb begin
        read_value = '0;
        read_ok = 1'b1;
        if (ar_word >= ADDR_DIST && ar_word < ADDR_DIST + 12'd8) begin
            read_value = reg_dist[ar_word[2:0]];
        end else begin
            case (ar_word)
                ADDR_CTRL: read_value = {31'd0, ctrl_run};
                ADDR_STATUS: begin
                    read_value[0] = status_running;
                    read_value[1] = status_halted;
                    read_value[2] = status_word_error;
                    read_value[3] = status_read_error;
                    read_value[4] = status_write_error;
                    read_value[5] = status_bank_conflict;
                    read_value[6] = core_rst;
                    read_value[31:16] = status_result_count;
                end
                ADDR_START_PC: read_value = {23'd0, reg_start_pc};
                ADDR_CONFIG: read_value = {24'd0, reg_num_ref_m1, 1'b0, reg_ctu_log2};
                ADDR_PIC_WIDTH: read_value = {21'd0, reg_pic_width};
                ADDR_COL_BASE: read_value = {reg_col_base, 8'd0};
                ADDR_WB_BASE: read_value = {reg_wb_base, 8'd0};
                ADDR_ROW_BASE: read_value = {reg_row_base, 8'd0};
                default: read_ok = 1'b0;
            endcase
        end
    end

    // microcode reads go to the core and wait for its answer
    logic rd_answer;
    assign rd_answer = rd_wait && (rd_ack != rd_ack_seen);

    always_ff @(posedge clk_lite) begin
        if (lite_rst) begin
            rd_toggle <= 1'b0;
            rd_ack_seen <= 1'b0;
            rd_wait <= 1'b0;
        end else if (ar_fire && ar_ucode && !status_running) begin
            rd_toggle <= ~rd_toggle;
            rd_wait <= 1'b1;
        end else if (rd_answer) begin
            rd_ack_seen <= ~rd_ack_seen;
            rd_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk_lite) begin
        if (ar_fire) begin
            rd_word <= s_axil_araddr[12:4];
            rd_piece <= s_axil_araddr[3:2];
        end
    end

    always_ff @(posedge clk_lite) begin
        if (lite_rst_early) begin
            rvalid_q <= 1'b0;
        end else if ((ar_fire && !(ar_ucode && !status_running)) || rd_answer) begin
            rvalid_q <= 1'b1;
        end else if (r_fire) begin
            rvalid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_lite) begin
        if (rd_answer) begin
            rdata_q <= rd_error_q ? 32'd0 : rd_piece_data;
            rresp_q <= rd_error_q ? RESP_SLVERR : RESP_OKAY;
        end else if (ar_fire) begin
            rdata_q <= (ar_ucode || !read_ok) ? 32'd0 : read_value;
            rresp_q <= (ar_ucode || !read_ok) ? RESP_SLVERR : RESP_OKAY;
        end
    end

    assign s_axil_awready = awready_q;
    assign s_axil_wready = wready_q;
    assign s_axil_bvalid = bvalid_q;
    assign s_axil_bresp = bresp_q;
    assign s_axil_arready = arready_q;
    assign s_axil_rvalid = rvalid_q;
    assign s_axil_rdata = rdata_q;
    assign s_axil_rresp = rresp_q;

    // ------------------------------------------------------------------
    // Core side (clk)
    // ------------------------------------------------------------------

    logic start_seen;
    logic stop_seen;
    logic wr_seen;
    logic rd_seen;
    logic rd_busy;
    logic rd_request;

    // a Lite reset returns both copies of every toggle to 0
    always_ff @(posedge clk) begin
        if (lite_rst) begin
            start_seen <= 1'b0;
            stop_seen <= 1'b0;
            wr_seen <= 1'b0;
        end else begin
            start_seen <= start_toggle;
            stop_seen <= stop_toggle;
            wr_seen <= wr_toggle;
        end
    end

    assign start = !lite_rst && !core_rst && (start_toggle != start_seen);
    assign stop = !lite_rst && !core_rst && (stop_toggle != stop_seen);
    assign ucode_wr_valid = !lite_rst && !core_rst && (wr_toggle != wr_seen);
    assign ucode_wr_addr = wr_word;
    assign ucode_wr_data = {piece3, staging[2], staging[1], staging[0]};

    // reads wait one cycle behind a write; a core reset answers them with an error
    assign rd_request = !lite_rst && (rd_toggle != rd_seen) && !rd_busy && !ucode_wr_valid;
    assign ucode_rd_valid = rd_request && !core_rst;
    assign ucode_rd_addr = rd_word;

    always_ff @(posedge clk) begin
        if (lite_rst) begin
            rd_seen <= 1'b0;
            rd_busy <= 1'b0;
            rd_ack <= 1'b0;
        end else if (core_rst) begin
            if (rd_busy || rd_request) begin
                rd_seen <= rd_toggle;
                rd_busy <= 1'b0;
                rd_ack <= ~rd_ack;
            end
        end else if (rd_request) begin
            rd_seen <= rd_toggle;
            rd_busy <= 1'b1;
        end else if (rd_busy && ucode_rd_done) begin
            rd_busy <= 1'b0;
            rd_ack <= ~rd_ack;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            rd_error_q <= 1'b1;
        end else if (rd_busy && ucode_rd_done) begin
            rd_error_q <= ucode_rd_error;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_busy && ucode_rd_done) begin
            rd_piece_data <= ucode_rd_data[32*rd_piece +: 32];
        end
    end

    // configuration, copied by the core at a start
    assign start_pc = reg_start_pc;
    assign cfg = {reg_ctu_log2, reg_num_ref_m1, reg_pic_width, reg_col_base, reg_wb_base, reg_row_base, reg_dist};

endmodule
