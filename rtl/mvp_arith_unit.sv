// Slot B: SCALE and MVDADD
//
// The issue registers take the operands of either op and feed both datapaths. MVDADD writes
// back through wb2_* one edge after issue. SCALE works through its lanes one a cycle, writes
// each scaled lane back into the issue registers, and holds busy until it writes them out on
// wb_*. As no slot-B op issues while busy, the two ports never write in one cycle.
module mvp_arith_unit #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // issue
    input  mvp_pkg::slot_t              slot,
    input  logic                        issue,
    input  mvp_pkg::lane_t [LANES-1:0]  src_a,
    input  mvp_pkg::rec_t               rec,
    input  mvp_pkg::cfg_t               cfg,

    output logic                        busy,

    // SCALE write-back
    output logic                        wb_valid,
    output logic [1:0]                  wb_vd,
    output logic [LANES-1:0]            wb_lanes,
    output mvp_pkg::lane_t [LANES-1:0]  wb_data,

    // MVDADD write-back
    output logic                        wb2_valid,
    output logic [1:0]                  wb2_vd,
    output logic [LANES-1:0]            wb2_lanes,
    output mvp_pkg::lane_t [LANES-1:0]  wb2_data
);

    import mvp_pkg::*;

    // Issue registers

    logic                       scale_issue;
    logic                       mvd_issued;
    logic                       issue_clk;
    logic [1:0]                 vd_q;
    logic [1:0]                 mode_q;
    logic [1:0]                 lists_q;
    logic [1:0]                 standard_q;
    logic [3:0]                 target0_q;
    logic [3:0]                 target1_q;
    logic [3:0][15:0]           mvd_q;
    logic [LANES-1:0][21:0]     mode_high_q;
    logic [LANES-1:0][73:0]     lane_data_q;
    lane_t [LANES-1:0]          lanes_q;
    logic [LANES-1:0]           update_lanes;
    logic [73:0]                update_data;

    assign scale_issue = issue && slot.op == B_SCALE;

    always_ff @(posedge clk) begin
        if (rst) begin
            mvd_issued <= 1'b0;
        end else begin
            mvd_issued <= issue && slot.op == B_MVDADD;
        end
    end

    mvp_clock_gate u_issue_gate (
        .clk(clk),
        .en(issue),
        .test_en(scan_en),
        .gclk(issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        vd_q <= slot.vd;
        mode_q <= slot.imm[1:0];
        lists_q <= slot.imm[3:2];
        standard_q <= slot.imm[6:5];
        target0_q <= slot.imm[4] ? rec.ref0 : 4'd0;
        target1_q <= slot.imm[4] ? rec.ref1 : 4'd0;
        mvd_q <= {rec.mvd1_y, rec.mvd1_x, rec.mvd0_y, rec.mvd0_x};
        for (int lane = 0; lane < LANES; lane++) begin
            mode_high_q[lane] <= src_a[lane][95:74];
        end
    end

    // MVs, uses and references of each lane, which SCALE overwrites as it goes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic lane_clk;

        mvp_clock_gate u_lane_gate (
            .clk(clk),
            .en(issue | update_lanes[lane]),
            .test_en(scan_en),
            .gclk(lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data_q[lane] <= update_lanes[lane] ? update_data : src_a[lane][73:0];
        end

        assign lanes_q[lane] = {mode_high_q[lane], lane_data_q[lane]};
    end

    // SCALE

    logic [LANES-1:0] available;
    logic [LANES-1:0] collocated;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_flags
        assign available[lane] = src_a[lane][M_AVAIL];
        assign collocated[lane] = src_a[lane][M_COL];
    end

    mvp_scale #(
        .LANES(LANES)
    ) u_scale (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .issue(scale_issue),
        .issue_mode(slot.imm[1:0]),
        .issue_available(available),
        .issue_collocated(collocated),
        .mode(mode_q),
        .lists(lists_q),
        .standard(standard_q),
        .target0(target0_q),
        .target1(target1_q),
        .lanes(lanes_q),
        .poc_distance(cfg.distance),
        .busy(busy),
        .update_lanes(update_lanes),
        .update_data(update_data),
        .wb_valid(wb_valid)
    );

    mvp_mvd_add #(
        .LANES(LANES)
    ) u_mvd (
        .start(mvd_issued),
        .vd(vd_q),
        .clip(mode_q[0]),
        .mvd(mvd_q),
        .lanes(lanes_q),
        .wb_valid(wb2_valid),
        .wb_vd(wb2_vd),
        .wb_data(wb2_data)
    );

    assign wb_vd = vd_q;
    assign wb_lanes = '1;
    assign wb_data = lanes_q;
    assign wb2_lanes = '1;

    // The sequencer holds slot B while a SCALE is in flight.
    issue_while_busy: assert property (@(posedge clk) !(issue === 1'b1 && busy === 1'b1));

endmodule
