// First gather stage: decodes the four position codes of a quad, checks availability and
// assigns the above-row banks and the scratch read. We work out the availability of all 32
// codes in parallel from the PU sums in the issue registers and pick it per lane, so that the
// bank arbitration starts early. A lane that loses its bank or scratch read to a lower lane
// with a different unit is unavailable and raises the conflict flag.
module mvp_gather_address (
    input  logic [2:0]                       ctu_log2,

    // issue registers
    input  logic [3:0][4:0]                  code,
    input  logic                             half,
    input  logic [4:0]                       x,
    input  logic [4:0]                       y,
    input  logic [4:0]                       w_m1,
    input  logic [4:0]                       h_m1,
    input  logic [5:0]                       x_end,
    input  logic [5:0]                       y_end,
    input  logic [5:0]                       x_mid,
    input  logic [5:0]                       y_mid,
    input  logic                             x0_ok,
    input  logic                             row_ok,
    input  logic [10:0]                      col_x,
    input  logic signed [11:0]               width_left,
    input  logic [7:0]                       window_left,

    // lane sources and reads
    output mvp_gather_pkg::lane_sel_t [3:0]  sel,
    output logic [3:0]                       above_ce,
    output logic [3:0][7:0]                  above_addr,
    output logic [3:0]                       left_en,
    output logic [3:0][4:0]                  left_row,
    output logic                             diag_en,
    output logic [5:0]                       diag_index,
    output logic                             scratch_ren,
    output logic [6:0]                       scratch_raddr,
    output logic                             conflict
);

    localparam logic [4:0] CODE_A0 = 5'd1;
    localparam logic [4:0] CODE_A1 = 5'd2;
    localparam logic [4:0] CODE_A = 5'd3;
    localparam logic [4:0] CODE_B0 = 5'd4;
    localparam logic [4:0] CODE_B1 = 5'd5;
    localparam logic [4:0] CODE_B = 5'd6;
    localparam logic [4:0] CODE_CORNER = 5'd7;
    localparam logic [4:0] CODE_COL_BR = 5'd8;
    localparam logic [4:0] CODE_COL_CTR = 5'd9;
    localparam logic [4:0] CODE_ABOVE = 5'd10;
    localparam logic [4:0] CODE_LEFT = 5'd18;
    localparam logic [4:0] CODE_OUTER3 = 5'd26;
    localparam logic [4:0] CODE_OUTER5 = 5'd27;
    localparam logic [4:0] CODE_ZERO = 5'd31;

    // z-order index inside the CTU, row bits above column bits
    function automatic logic [9:0] z_index(input logic [4:0] u, input logic [4:0] v);
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            z_index[2 * bit_index] = u[bit_index];
            z_index[2 * bit_index + 1] = v[bit_index];
        end
    endfunction

    logic [5:0]         ctu_size;
    logic [5:0]         w;
    logic [5:0]         h;
    logic [9:0]         z_pu;
    logic               left_pic;
    logic [4:0]         y_above;
    logic [4:0]         x_left;

    always_comb begin
        case (ctu_log2)
            3'd2: ctu_size = 6'd4;
            3'd3: ctu_size = 6'd8;
            3'd4: ctu_size = 6'd16;
            default: ctu_size = 6'd32;
        endcase
    end

    assign w = {1'b0, w_m1} + 6'd1;
    assign h = {1'b0, h_m1} + 6'd1;
    assign z_pu = z_index(x, y);
    assign y_above = y - 5'd1;
    assign x_left = x - 5'd1;

    // Column X0 + x + d lies in the picture when d < PIC_WIDTH - (X0 + x).
    assign left_pic = width_left >= 12'sd0;

    function automatic logic in_pic(input logic [5:0] offset, input logic signed [11:0] limit);
        in_pic = $signed({6'd0, offset}) < limit;
    endfunction

    // ---------------------------------------------------------------------------------------
    // availability of each code

    logic [31:0] code_avail;

    // above-row positions (u, y - 1)
    function automatic logic above_avail(
        input logic [5:0] u,
        input logic       pic,
        input logic [4:0] pu_y,
        input logic       pu_row_ok,
        input logic [5:0] size,
        input logic [4:0] row_above,
        input logic [9:0] z_limit
    );
        if (pu_y == 5'd0) begin
            above_avail = pu_row_ok & pic;
        end else begin
            above_avail = (u < size) & (z_index(u[4:0], row_above) < z_limit) & pic;
        end
    endfunction

    // left-column positions (x - 1, v)
    function automatic logic left_avail(
        input logic [5:0] v,
        input logic [4:0] pu_x,
        input logic       pu_x0_ok,
        input logic       pic,
        input logic [5:0] size,
        input logic [4:0] column_left,
        input logic [9:0] z_limit
    );
        if (pu_x == 5'd0) begin
            left_avail = pu_x0_ok & (v < size) & pic;
        end else begin
            left_avail = (v < size) & (z_index(column_left, v[4:0]) < z_limit) & pic;
        end
    endfunction

    // collocated positions: inside the CTU row, the tile and the 512-pixel window of X0
    function automatic logic col_avail(
        input logic [5:0] u,
        input logic [5:0] v,
        input logic       pic,
        input logic [5:0] size,
        input logic [7:0] window
    );
        col_avail = (v < size) & pic & ({2'd0, u} < window);
    endfunction

    logic outer_avail;

    assign outer_avail = (y == 5'd0) & row_ok & in_pic(6'd0, width_left);

    always_comb begin
        code_avail = '0;
        code_avail[CODE_A0] = left_avail(y_end, x, x0_ok, left_pic, ctu_size, x_left, z_pu);
        code_avail[CODE_A1] = left_avail(y_end - 6'd1, x, x0_ok, left_pic, ctu_size, x_left, z_pu);
        code_avail[CODE_A] = left_avail({1'b0, y}, x, x0_ok, left_pic, ctu_size, x_left, z_pu);
        code_avail[CODE_B0] = above_avail(x_end, in_pic(w, width_left), y, row_ok, ctu_size, y_above,
                                          z_pu);
        code_avail[CODE_B1] = above_avail(x_end - 6'd1, in_pic({1'b0, w_m1}, width_left), y, row_ok,
                                          ctu_size, y_above, z_pu);
        code_avail[CODE_B] = above_avail({1'b0, x}, in_pic(6'd0, width_left), y, row_ok, ctu_size,
                                         y_above, z_pu);
        code_avail[CODE_CORNER] = 1'b1;
        code_avail[CODE_COL_BR] = col_avail(x_end, y_end, in_pic(w, width_left), ctu_size,
                                            window_left);
        code_avail[CODE_COL_CTR] = col_avail(x_mid, y_mid, in_pic(w >> 1, width_left), ctu_size,
                                             window_left);
        for (int k = 0; k < 8; k++) begin
            code_avail[CODE_ABOVE + 5'(k)] = above_avail({1'b0, x} + 6'(2 * k),
                                                          in_pic(6'(2 * k), width_left), y, row_ok,
                                                          ctu_size, y_above, z_pu);
            code_avail[CODE_LEFT + 5'(k)] = left_avail({1'b0, y} + 6'(2 * k), x, x0_ok, left_pic,
                                                        ctu_size, x_left, z_pu);
        end
        code_avail[CODE_OUTER3] = outer_avail;
        code_avail[CODE_OUTER5] = outer_avail;
        code_avail[CODE_ZERO] = 1'b1;
    end

    // ---------------------------------------------------------------------------------------
    // per-lane decode

    logic [3:0]       lane_avail;
    logic [3:0]       is_above;
    logic [3:0]       is_left;
    logic [3:0]       is_outer;
    logic [3:0][5:0]  above_offset;
    logic [3:0][5:0]  left_offset;
    logic [3:0][10:0] above_col;
    logic [3:0][1:0]  bank;
    logic [3:0]       need_bank;
    logic [3:0]       need_scratch;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_avail[lane] = code_avail[code[lane]];
        assign is_above[lane] = (code[lane] >= CODE_B0 && code[lane] <= CODE_B)
                              || (code[lane] >= CODE_ABOVE && code[lane] < CODE_LEFT);
        assign is_left[lane] = (code[lane] >= CODE_A0 && code[lane] <= CODE_A)
                             || (code[lane] >= CODE_LEFT && code[lane] < CODE_OUTER3);
        assign is_outer[lane] = code[lane] == CODE_OUTER3 || code[lane] == CODE_OUTER5;

        always_comb begin
            case (code[lane])
                CODE_B0: above_offset[lane] = w;
                CODE_B1: above_offset[lane] = {1'b0, w_m1};
                CODE_B: above_offset[lane] = 6'd0;
                default: above_offset[lane] = {2'd0, 3'(code[lane] - CODE_ABOVE), 1'b0};
            endcase
        end

        always_comb begin
            case (code[lane])
                CODE_A0: left_offset[lane] = h;
                CODE_A1: left_offset[lane] = {1'b0, h_m1};
                CODE_A: left_offset[lane] = 6'd0;
                default: left_offset[lane] = {2'd0, 3'(code[lane] - CODE_LEFT), 1'b0};
            endcase
        end

        // column c sits in bank (c + c div 4) mod 4 at address c div 4
        assign above_col[lane] = col_x + {5'd0, above_offset[lane]};
        assign bank[lane] = above_col[lane][1:0] + above_col[lane][3:2];
        assign left_row[lane] = y + left_offset[lane][4:0];

        assign need_bank[lane] = is_above[lane] & lane_avail[lane];
        assign need_scratch[lane] = is_outer[lane] & lane_avail[lane];
    end

    // ---------------------------------------------------------------------------------------
    // bank and scratch arbitration: the lowest lane that needs a bank owns it

    logic [3:0] lost;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic bank_found;
            logic bank_lost;
            logic scratch_found;
            logic scratch_lost;

            bank_found = 1'b0;
            bank_lost = 1'b0;
            scratch_found = 1'b0;
            scratch_lost = 1'b0;
            for (int lower = 0; lower < lane; lower++) begin
                if (!bank_found && need_bank[lower] && bank[lower] == bank[lane]) begin
                    bank_found = 1'b1;
                    bank_lost = above_offset[lower] != above_offset[lane];
                end
                if (!scratch_found && need_scratch[lower]) begin
                    scratch_found = 1'b1;
                    scratch_lost = code[lower] != code[lane];
                end
            end
            lost[lane] = (need_bank[lane] & bank_lost) | (need_scratch[lane] & scratch_lost);
        end
    end

    assign conflict = |lost;

    always_comb begin
        for (int bank_index = 0; bank_index < 4; bank_index++) begin
            above_ce[bank_index] = 1'b0;
            above_addr[bank_index] = above_col[0][9:2];
            for (int lane = 3; lane >= 0; lane--) begin
                if (need_bank[lane] && bank[lane] == 2'(bank_index)) begin
                    above_ce[bank_index] = 1'b1;
                    above_addr[bank_index] = above_col[lane][9:2];
                end
            end
        end
    end

    always_comb begin
        scratch_ren = |need_scratch;
        scratch_raddr = {2'b10, 1'b0, x[4:1]};
        for (int lane = 3; lane >= 0; lane--) begin
            if (need_scratch[lane]) begin
                scratch_raddr = {2'b10, code[lane] == CODE_OUTER5, x[4:1]};
            end
        end
    end

    // ---------------------------------------------------------------------------------------
    // lane sources

    logic [3:0] granted;

    for (genvar lane = 0; lane < 4; lane++) begin : g_sel
        assign granted[lane] = lane_avail[lane] & ~is_above[lane] & ~is_outer[lane];

        always_comb begin
            sel[lane] = '0;
            if (need_bank[lane] && !lost[lane]) begin
                sel[lane].above[bank[lane]] = 1'b1;
            end
            sel[lane].scratch = need_scratch[lane] & ~lost[lane];
            sel[lane].left = granted[lane] & is_left[lane];
            sel[lane].diag = granted[lane] & (code[lane] == CODE_CORNER);
            sel[lane].br = granted[lane] & (code[lane] == CODE_COL_BR);
            sel[lane].ctr0 = granted[lane] & (code[lane] == CODE_COL_CTR) & ~half;
            sel[lane].ctr1 = granted[lane] & (code[lane] == CODE_COL_CTR) & half;
            sel[lane].zero = granted[lane] & (code[lane] == CODE_ZERO);
        end

        assign left_en[lane] = granted[lane] & is_left[lane];
    end

    assign diag_en = |(granted & {code[3] == CODE_CORNER, code[2] == CODE_CORNER,
                                  code[1] == CODE_CORNER, code[0] == CODE_CORNER});
    assign diag_index = 6'({1'b0, x} - {1'b0, y});

endmodule
