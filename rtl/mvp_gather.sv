// Gather pipeline, four cycles from issue to the lane write. Cycle 1 decodes the positions and
// registers the bank, scratch, left-column and above-left reads, while the collocated half
// reads its bottom-right entry from the issue registers. Cycle 2 does those reads and the
// collocated centre entry, cycle 3 captures the SRAM data beside the macros, and cycle 4 picks
// each lane's unit.
module mvp_gather #(
    parameter int LANES = 8
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic [2:0]                      ctu_log2,
    input  logic [10:0]                     pic_width,

    // issue: prepare is high while the word in decode holds a GATHER, issue when it issues
    input  logic                            prepare,
    input  logic                            issue,
    input  logic [19:0]                     codes,
    input  logic [1:0]                      quad,
    input  logic [1:0]                      vd,
    input  mvp_pkg::rec_t                   rec,
    input  logic                            col_half,
    output logic                            busy,
    output logic                            bank_conflict,

    // above-row banks
    output logic [3:0]                      above_rd_ce,
    output logic [3:0][7:0]                 above_rd_addr,
    input  logic [3:0][63:0]                above_mv,
    input  logic [3:0][13:0]                above_mode,

    // left column and above-left store
    output logic [3:0]                      left_rd_en,
    output logic [3:0][4:0]                 left_rd_row,
    input  logic [3:0][77:0]                left_rd_unit,
    output logic                            diag_rd_en,
    output logic [5:0]                      diag_rd_index,
    input  logic [77:0]                     diag_rd_unit,

    // scratch
    output logic                            scratch_ren,
    output logic [6:0]                      scratch_raddr,
    input  logic [95:0]                     scratch_rdata,

    // collocated half in use
    output logic                            col_rd_ce,
    output logic                            col_rd_half,
    output logic [7:0]                      col_rd_addr,
    input  logic [1:0][95:0]                col_rd_data,
    input  logic [95:0]                     col_hold_data,

    // lane write-back
    output logic                            wb_valid,
    output logic [1:0]                      wb_vd,
    output logic [LANES-1:0]                wb_lanes,
    output mvp_pkg::lane_t [LANES-1:0]      wb_data
);

    localparam logic [4:0] CODE_COL_BR = 5'd8;
    localparam logic [4:0] CODE_COL_CTR = 5'd9;

    // ---------------------------------------------------------------------------------------
    // issue registers

    logic            issue_valid;
    logic [1:0]      issue_vd;
    logic [1:0]      issue_quad;
    logic [3:0][4:0] issue_code;
    logic            issue_half;
    logic [4:0]      issue_x;
    logic [4:0]      issue_y;
    logic [4:0]      issue_w_m1;
    logic [4:0]      issue_h_m1;
    logic [5:0]      issue_x_end;
    logic [5:0]      issue_y_end;
    logic [5:0]      issue_x_mid;
    logic [5:0]      issue_y_mid;
    logic            issue_x0_ok;
    logic            issue_row_ok;
    logic [10:0]     issue_col_x;
    logic [11:0]     issue_width_left;
    logic [7:0]      issue_window_left;
    logic            issue_col_read;
    logic [7:0]      issue_br_addr;
    logic [7:0]      issue_ctr_addr;

    // PU sums, and collocated entry 32 (v div 4 mod 8) + ((X0 + u) div 4 mod 32)
    logic [5:0]  br_u;
    logic [5:0]  br_v;
    logic [5:0]  ctr_u;
    logic [5:0]  ctr_v;
    logic [6:0]  br_col;
    logic [6:0]  ctr_col;
    logic [10:0] col_x;
    logic        col_code;

    assign br_u = {1'b0, rec.x} + {1'b0, rec.w_m1} + 6'd1;
    assign br_v = {1'b0, rec.y} + {1'b0, rec.h_m1} + 6'd1;
    assign ctr_u = {1'b0, rec.x} + (({1'b0, rec.w_m1} + 6'd1) >> 1);
    assign ctr_v = {1'b0, rec.y} + (({1'b0, rec.h_m1} + 6'd1) >> 1);
    assign br_col = rec.x0[6:0] + {1'b0, br_u};
    assign ctr_col = rec.x0[6:0] + {1'b0, ctr_u};
    assign col_x = {1'b0, rec.x0} + {6'd0, rec.x};

    always_comb begin
        col_code = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            col_code |= codes[5 * lane +: 5] == CODE_COL_BR || codes[5 * lane +: 5] == CODE_COL_CTR;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    // The issue registers follow the word in decode, so that the late issue strobe drives only
    // the valid flag. What cycle 2 still needs is copied into the read registers.
    always_ff @(posedge clk) begin
        if (prepare) begin
            issue_vd <= vd;
            issue_quad <= quad;
            issue_code <= codes;
            issue_half <= col_half;
            issue_x <= rec.x;
            issue_y <= rec.y;
            issue_w_m1 <= rec.w_m1;
            issue_h_m1 <= rec.h_m1;
            issue_x_end <= br_u;
            issue_y_end <= br_v;
            issue_x_mid <= ctr_u;
            issue_y_mid <= ctr_v;
            issue_x0_ok <= rec.x0 != 10'd0;
            issue_row_ok <= rec.ctu_row != 10'd0;
            issue_col_x <= col_x;
            issue_width_left <= {1'b0, pic_width} - {1'b0, col_x};
            issue_window_left <= 8'd128 - {1'b0, rec.x0[6:0]};
            issue_col_read <= col_code;
            issue_br_addr <= {br_v[4:2], br_col[6:2]};
            issue_ctr_addr <= {ctr_v[4:2], ctr_col[6:2]};
        end
    end

    // one more gather can issue two cycles after this one
    assign busy = issue_valid;

    // ---------------------------------------------------------------------------------------
    // cycle 1: positions, availability and read addresses

    mvp_gather_pkg::lane_sel_t [3:0] decode_sel;
    logic [3:0]                      decode_above_ce;
    logic [3:0][7:0]                 decode_above_addr;
    logic [3:0]                      decode_left_en;
    logic [3:0][4:0]                 decode_left_row;
    logic                            decode_diag_en;
    logic [5:0]                      decode_diag_index;
    logic                            decode_scratch_ren;
    logic [6:0]                      decode_scratch_raddr;
    logic                            decode_conflict;

    mvp_gather_address u_address (
        .ctu_log2      (ctu_log2),
        .code          (issue_code),
        .half          (issue_half),
        .x             (issue_x),
        .y             (issue_y),
        .w_m1          (issue_w_m1),
        .h_m1          (issue_h_m1),
        .x_end         (issue_x_end),
        .y_end         (issue_y_end),
        .x_mid         (issue_x_mid),
        .y_mid         (issue_y_mid),
        .x0_ok         (issue_x0_ok),
        .row_ok        (issue_row_ok),
        .col_x         (issue_col_x),
        .width_left    (issue_width_left),
        .window_left   (issue_window_left),
        .sel           (decode_sel),
        .above_ce      (decode_above_ce),
        .above_addr    (decode_above_addr),
        .left_en       (decode_left_en),
        .left_row      (decode_left_row),
        .diag_en       (decode_diag_en),
        .diag_index    (decode_diag_index),
        .scratch_ren   (decode_scratch_ren),
        .scratch_raddr (decode_scratch_raddr),
        .conflict      (decode_conflict)
    );

    logic                            read_valid;
    logic [1:0]                      read_vd;
    logic [1:0]                      read_quad;
    logic                            read_col;
    logic                            read_half;
    logic [7:0]                      read_ctr_addr;
    mvp_gather_pkg::lane_sel_t [3:0] read_sel;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            bank_conflict <= 1'b0;
            above_rd_ce <= 4'd0;
            left_rd_en <= 4'd0;
            diag_rd_en <= 1'b0;
            scratch_ren <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            bank_conflict <= issue_valid & decode_conflict;
            above_rd_ce <= {4{issue_valid}} & decode_above_ce;
            left_rd_en <= {4{issue_valid}} & decode_left_en;
            diag_rd_en <= issue_valid & decode_diag_en;
            scratch_ren <= issue_valid & decode_scratch_ren;
        end
    end

    always_ff @(posedge clk) begin
        read_vd <= issue_vd;
        read_quad <= issue_quad;
        read_col <= issue_col_read;
        read_half <= issue_half;
        read_ctr_addr <= issue_ctr_addr;
        read_sel <= decode_sel;
        above_rd_addr <= decode_above_addr;
        left_rd_row <= decode_left_row;
        diag_rd_index <= decode_diag_index;
        scratch_raddr <= decode_scratch_raddr;
    end

    // bottom-right entry in cycle 1, centre entry in cycle 2
    assign col_rd_ce = (issue_valid & issue_col_read) | (read_valid & read_col);
    assign col_rd_half = read_valid ? read_half : issue_half;
    assign col_rd_addr = read_valid ? read_ctr_addr : issue_br_addr;

    // ---------------------------------------------------------------------------------------
    // cycles 2 and 3: reads and capture

    logic                            capture_valid;
    logic [1:0]                      capture_vd;
    logic [1:0]                      capture_quad;
    mvp_gather_pkg::lane_sel_t [3:0] capture_sel;
    logic                            pick_valid;
    logic [1:0]                      pick_vd;
    logic [1:0]                      pick_quad;
    mvp_gather_pkg::lane_sel_t [3:0] pick_sel;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            pick_valid <= 1'b0;
        end else begin
            capture_valid <= read_valid;
            pick_valid <= capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_vd <= read_vd;
        capture_quad <= read_quad;
        capture_sel <= read_sel;
        pick_vd <= capture_vd;
        pick_quad <= capture_quad;
        pick_sel <= capture_sel;
    end

    // ---------------------------------------------------------------------------------------
    // cycle 4: crossbar and write-back

    mvp_pkg::lane_t [3:0] lane;

    mvp_gather_crossbar u_crossbar (
        .sel           (pick_sel),
        .above_mv      (above_mv),
        .above_mode    (above_mode),
        .left_unit     (left_rd_unit),
        .diag_unit     (diag_rd_unit),
        .scratch_data  (scratch_rdata),
        .col_data      (col_rd_data),
        .col_hold_data (col_hold_data),
        .lane          (lane)
    );

    assign wb_valid = pick_valid;
    assign wb_vd = {2{pick_valid}} & pick_vd;

    for (genvar index = 0; index < LANES; index++) begin : g_write
        assign wb_lanes[index] = pick_valid & (pick_quad == 2'(index / 4));
        assign wb_data[index] = lane[index % 4];
    end

endmodule
