// MEDIAN: AVC MV prediction from neighbours A, B and C (or D) into one lane
//
// Lanes 0, 1 and 2 are A, B and C, and lane 3 stands in for C when C is unavailable.
// The target reference is the record's, or the smallest one that lanes 0 to 2 use on the
// list. A alone, or the single neighbour on the target reference, gives the MV directly,
// otherwise each component is the median of the three. The first cycle compares and
// decides which neighbour each component comes from, the second builds the result lane,
// which uses only this list.
module mvp_median (
    input  logic                 clk,
    input  logic                 scan_en,

    // operation held in the issue registers
    input  logic                 start,
    input  mvp_pkg::lane_t [3:0] neighbours,
    input  logic                 list,
    input  logic                 smallest,
    input  logic [3:0]           ref0,
    input  logic [3:0]           ref1,

    // result one cycle later
    output mvp_pkg::lane_t       result
);

    import mvp_pkg::*;

    // Neighbours on this list

    mvp_pkg::lane_t [2:0] candidate;
    logic [2:0]           available;
    logic [2:0]           uses;
    logic [2:0][3:0]      refs;
    logic [2:0][31:0]     vectors;
    logic [2:0]           original_uses;
    logic [2:0][3:0]      original_refs;

    assign candidate[0] = neighbours[0];
    assign candidate[1] = neighbours[1];
    assign candidate[2] = neighbours[2][M_AVAIL] ? neighbours[2] : neighbours[3];

    for (genvar n = 0; n < 3; n++) begin : g_neighbour
        assign available[n] = candidate[n][M_AVAIL];
        assign uses[n] = available[n] & (list ? candidate[n][M_USE1] : candidate[n][M_USE0]);
        assign refs[n] = list ? candidate[n][M_REF1 +: 4] : candidate[n][M_REF0 +: 4];
        assign vectors[n] = !available[n] ? 32'd0 : list ? candidate[n][MV1_X +: 32] : candidate[n][MV0_X +: 32];

        assign original_uses[n] = neighbours[n][M_AVAIL] & (list ? neighbours[n][M_USE1] : neighbours[n][M_USE0]);
        assign original_refs[n] = list ? neighbours[n][M_REF1 +: 4] : neighbours[n][M_REF0 +: 4];
    end

    // Smallest reference of lanes 0 to 2 (before D replaces C), 0 when none uses the list

    logic [2:0] smallest_here;
    logic [3:0] smallest_ref;
    logic [3:0] target;
    logic [2:0] on_target;
    logic       only_a;

    for (genvar n = 0; n < 3; n++) begin : g_smallest
        logic [2:0] beats;

        for (genvar m = 0; m < 3; m++) begin : g_other
            if (m < n) begin : g_lower
                assign beats[m] = !original_uses[m] || original_refs[n] < original_refs[m];
            end else if (m > n) begin : g_higher
                assign beats[m] = !original_uses[m] || original_refs[n] <= original_refs[m];
            end else begin : g_self
                assign beats[m] = original_uses[n];
            end
        end

        assign smallest_here[n] = &beats;
    end

    always_comb begin
        smallest_ref = 4'd0;
        for (int n = 0; n < 3; n++) begin
            smallest_ref = smallest_ref | (original_refs[n] & {4{smallest_here[n]}});
        end
    end

    assign target = smallest ? smallest_ref : list ? ref1 : ref0;

    for (genvar n = 0; n < 3; n++) begin : g_target
        assign on_target[n] = uses[n] && refs[n] == target;
    end

    assign only_a = available[0] & !available[1] & !available[2];

    // Source of each component, one-hot over A, B, C

    logic [1:0][2:0] pick;

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        logic        a_below_b;
        logic        a_below_c;
        logic        b_below_c;
        logic [2:0]  median;

        assign a = vectors[0][16 * part +: 16];
        assign b = vectors[1][16 * part +: 16];
        assign c = vectors[2][16 * part +: 16];
        assign a_below_b = $signed(a) < $signed(b);
        assign a_below_c = $signed(a) < $signed(c);
        assign b_below_c = $signed(b) < $signed(c);

        // a lies between b and c, else the median is the smaller or larger of b and c
        assign median[0] = a_below_b != a_below_c;
        assign median[1] = !median[0] && a_below_b == b_below_c;
        assign median[2] = !median[0] && a_below_b != b_below_c;

        always_comb begin
            if (only_a) begin
                pick[part] = 3'b001;
            end else if (on_target == 3'b001 || on_target == 3'b010 || on_target == 3'b100) begin
                pick[part] = on_target;
            end else begin
                pick[part] = median;
            end
        end
    end

    // Registers between the two cycles

    logic             stage_clk;
    logic [2:0][31:0] stage_vectors;
    logic [1:0][2:0]  stage_pick;
    logic [3:0]       stage_target;
    logic             stage_list;

    mvp_clock_gate u_stage_gate (
        .clk(clk),
        .en(start),
        .test_en(scan_en),
        .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_vectors <= vectors;
        stage_pick <= pick;
        stage_target <= target;
        stage_list <= list;
    end

    // Result lane

    logic [31:0] predictor;

    always_comb begin
        predictor = '0;
        for (int part = 0; part < 2; part++) begin
            for (int n = 0; n < 3; n++) begin
                predictor[16 * part +: 16] = predictor[16 * part +: 16]
                    | (stage_vectors[n][16 * part +: 16] & {16{stage_pick[part][n]}});
            end
        end
    end

    always_comb begin
        result = '0;
        result[M_AVAIL] = 1'b1;
        if (stage_list) begin
            result[MV1_X +: 32] = predictor;
            result[M_REF1 +: 4] = stage_target;
            result[M_USE1] = 1'b1;
        end else begin
            result[MV0_X +: 32] = predictor;
            result[M_REF0 +: 4] = stage_target;
            result[M_USE0] = 1'b1;
        end
    end

endmodule
