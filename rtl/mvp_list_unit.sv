// Slot C: candidate list operations and SEND
//
// The issue registers hold the operands for every op. FILLZ, SELECT, CONCAT, MOVE and
// CLEAR are computed from them in the next cycle and written back through wb2_*.
// PRUNE, SORT and MEDIAN compare in that cycle and write back through wb_* in the one
// after, where a shared crossbar places the lanes of PRUNE and SORT and MEDIAN selects
// its result. A latency-1 op issued right behind a latency-2 op therefore writes in the
// same cycle, on the other port. SEND drives the output FIFO from the issue registers.
module mvp_list_unit #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // issue
    input  mvp_pkg::slot_t              slot,
    input  logic                        issue,
    input  mvp_pkg::lane_t [LANES-1:0]  src_a,
    input  mvp_pkg::lane_t [LANES-1:0]  src_b,
    input  mvp_pkg::rec_t               rec,
    input  mvp_pkg::cfg_t               cfg,
    input  logic [27:0]                 pair_mask,

    // PRUNE, SORT and MEDIAN write-back
    output logic                        wb_valid,
    output logic [1:0]                  wb_vd,
    output logic [LANES-1:0]            wb_lanes,
    output mvp_pkg::lane_t [LANES-1:0]  wb_data,

    // FILLZ, SELECT, CONCAT, MOVE and CLEAR write-back
    output logic                        wb2_valid,
    output logic [1:0]                  wb2_vd,
    output logic [LANES-1:0]            wb2_lanes,
    output mvp_pkg::lane_t [LANES-1:0]  wb2_data,

    // result to the output FIFO
    output logic                        send_valid,
    output logic [127:0]                send_data
);

    import mvp_pkg::*;

    localparam int INDEX_BITS = $clog2(LANES);

    // Issue registers

    logic prune_issued;
    logic sort_issued;
    logic median_issued;
    logic fill_issued;
    logic select_issued;
    logic concat_issued;
    logic move_issued;
    logic clear_issued;
    logic send_issued;

    always_ff @(posedge clk) begin
        if (rst) begin
            prune_issued <= 1'b0;
            sort_issued <= 1'b0;
            median_issued <= 1'b0;
            fill_issued <= 1'b0;
            select_issued <= 1'b0;
            concat_issued <= 1'b0;
            move_issued <= 1'b0;
            clear_issued <= 1'b0;
            send_issued <= 1'b0;
        end else begin
            prune_issued <= issue && slot.op == C_PRUNE;
            sort_issued <= issue && slot.op == C_SORT;
            median_issued <= issue && slot.op == C_MEDIAN;
            fill_issued <= issue && slot.op == C_FILLZ;
            select_issued <= issue && slot.op == C_SELECT;
            concat_issued <= issue && slot.op == C_CONCAT;
            move_issued <= issue && slot.op == C_MOVE;
            clear_issued <= issue && slot.op == C_CLEAR;
            send_issued <= issue && slot.op == C_SEND;
        end
    end

    logic              issue_clk;
    logic              operand_b_clk;
    logic [1:0]        vd_q;
    logic [7:0]        imm_q;
    logic [27:0]       pair_mask_q;
    logic [9:0]        x0_q;
    logic [9:0]        ctu_row_q;
    logic [4:0]        x_q;
    logic [4:0]        y_q;
    logic [4:0]        w_m1_q;
    logic [4:0]        h_m1_q;
    logic [2:0]        merge_idx_q;
    logic              mvp0_q;
    logic              mvp1_q;
    logic              use0_q;
    logic              use1_q;
    logic [3:0]        ref0_q;
    logic [3:0]        ref1_q;
    lane_t [LANES-1:0] lanes_a_q;
    lane_t [LANES-1:0] lanes_b_q;

    mvp_clock_gate u_issue_gate (
        .clk(clk),
        .en(issue),
        .test_en(scan_en),
        .gclk(issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        vd_q <= slot.vd;
        imm_q <= slot.imm[7:0];
        pair_mask_q <= pair_mask;
        x0_q <= rec.x0;
        ctu_row_q <= rec.ctu_row;
        x_q <= rec.x;
        y_q <= rec.y;
        w_m1_q <= rec.w_m1;
        h_m1_q <= rec.h_m1;
        merge_idx_q <= rec.merge_idx;
        mvp0_q <= rec.mvp0;
        mvp1_q <= rec.mvp1;
        use0_q <= rec.use0;
        use1_q <= rec.use1;
        ref0_q <= rec.ref0;
        ref1_q <= rec.ref1;
        lanes_a_q <= src_a;
    end

    // Only SELECT and CONCAT read vb
    mvp_clock_gate u_operand_b_gate (
        .clk(clk),
        .en(issue && (slot.op == C_SELECT || slot.op == C_CONCAT)),
        .test_en(scan_en),
        .gclk(operand_b_clk)
    );

    always_ff @(posedge operand_b_clk) begin
        lanes_b_q <= src_b;
    end

    // Latency 1: FILLZ, SELECT, CONCAT, MOVE, CLEAR

    lane_t [LANES-1:0] filled;
    lane_t [LANES-1:0] selected;
    lane_t [LANES-1:0] joined;

    mvp_list_fill #(
        .LANES(LANES)
    ) u_fill (
        .lanes(lanes_a_q),
        .limit(imm_q[3:0]),
        .lists(imm_q[5:4]),
        .count_refs(imm_q[6]),
        .num_ref_m1(cfg.num_ref_m1),
        .result(filled)
    );

    mvp_select #(
        .LANES(LANES)
    ) u_select (
        .lanes_a(lanes_a_q),
        .lanes_b(lanes_b_q[1:0]),
        .kind(imm_q[1:0]),
        .index(imm_q[5:2]),
        .merge_idx(merge_idx_q),
        .mvp0(mvp0_q),
        .mvp1(mvp1_q),
        .use0(use0_q),
        .use1(use1_q),
        .ref0(ref0_q),
        .ref1(ref1_q),
        .result(selected)
    );

    mvp_list_concat #(
        .LANES(LANES)
    ) u_concat (
        .lanes_a(lanes_a_q),
        .lanes_b(lanes_b_q),
        .result(joined)
    );

    // CLEAR selects nothing, which leaves every lane zero
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            wb2_data[lane] = (filled[lane] & {LANE_BITS{fill_issued}})
                | (selected[lane] & {LANE_BITS{select_issued}})
                | (joined[lane] & {LANE_BITS{concat_issued}})
                | (lanes_a_q[lane] & {LANE_BITS{move_issued}});
        end
    end

    assign wb2_valid = fill_issued | select_issued | concat_issued | move_issued | clear_issued;
    assign wb2_vd = vd_q;
    assign wb2_lanes = '1;

    // Latency 2, first cycle: PRUNE compares, SORT ranks, MEDIAN decisions

    logic [LANES-1:0]                  prune_keep;
    logic [LANES-1:0][LANES-1:0]       prune_match;
    logic [LANES-1:0][INDEX_BITS-1:0]  sort_dest;
    lane_t                             median_lane;

    mvp_prune #(
        .LANES(LANES)
    ) u_prune (
        .lanes(lanes_a_q),
        .pair_mask(pair_mask_q),
        .keep(prune_keep),
        .match(prune_match)
    );

    mvp_sort #(
        .LANES(LANES)
    ) u_sort (
        .lanes(lanes_a_q),
        .first(imm_q[3:0]),
        .last(imm_q[7:4]),
        .dest(sort_dest)
    );

    mvp_median u_median (
        .clk(clk),
        .scan_en(scan_en),
        .start(median_issued),
        .neighbours(lanes_a_q[3:0]),
        .list(imm_q[0]),
        .smallest(imm_q[1]),
        .ref0(ref0_q),
        .ref1(ref1_q),
        .result(median_lane)
    );

    // MEDIAN places no lane in the crossbar, and its own result goes into lane 0.
    logic [LANES-1:0] stage_place_input;

    always_comb begin
        if (prune_issued) begin
            stage_place_input = prune_keep;
        end else if (median_issued) begin
            stage_place_input = '0;
        end else begin
            stage_place_input = '1;
        end
    end

    // Stage registers

    logic                             stage_start;
    logic                             stage_valid;
    logic                             stage_clk;
    logic [1:0]                       stage_vd;
    logic                             stage_compact;
    logic                             stage_median;
    logic                             stage_accumulate;
    logic [LANES-1:0]                 stage_place;
    logic [LANES-1:0][INDEX_BITS-1:0] stage_dest;
    logic [LANES-1:0][LANES-1:0]      stage_match;
    lane_t [LANES-1:0]                stage_lanes;

    assign stage_start = prune_issued | sort_issued | median_issued;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= stage_start;
        end
    end

    mvp_clock_gate u_stage_gate (
        .clk(clk),
        .en(stage_start),
        .test_en(scan_en),
        .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_vd <= vd_q;
        stage_compact <= !sort_issued;
        stage_median <= median_issued;
        stage_accumulate <= prune_issued & imm_q[0];
        stage_place <= stage_place_input;
        stage_dest <= sort_dest;
        stage_match <= prune_match;
        stage_lanes <= lanes_a_q;
    end

    // Latency 2, second cycle: weights and crossbar

    lane_t [LANES-1:0] weighted;

    mvp_list_weight #(
        .LANES(LANES)
    ) u_weight (
        .lanes(stage_lanes),
        .match(stage_match),
        .accumulate(stage_accumulate),
        .result(weighted)
    );

    lane_t [LANES-1:0] routed;

    mvp_list_route #(
        .LANES(LANES)
    ) u_route (
        .lanes(weighted),
        .place(stage_place),
        .compact(stage_compact),
        .dest(stage_dest),
        .result(routed)
    );

    always_comb begin
        wb_data = routed;
        wb_data[0] = routed[0] | (median_lane & {LANE_BITS{stage_median}});
    end

    assign wb_valid = stage_valid;
    assign wb_vd = stage_vd;
    assign wb_lanes = '1;

    // SEND: lane 0 with the PU fields; the output FIFO adds the sequence number
    assign send_valid = send_issued;
    assign send_data = {8'd0, ctu_row_q, x0_q, h_m1_q, w_m1_q, y_q, x_q, lanes_a_q[0][79:0]};

endmodule
