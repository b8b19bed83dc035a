// Motion vector scaling of SCALE, one lane a cycle
//
// From the cycle after issue, the lanes that the mode applies to are fed one a cycle, in lane
// order, through five stages: MV pick and 16384 / td, tb * tx, the distance factor with its
// clip, the MV products, and their rounding and clip. Each scaled lane is written back into the
// issue registers, and the whole vector goes out in the cycle after the last one, 5 + max(k, 1)
// edges after issue for k lanes. With no such lane one empty lane still goes through, which
// keeps the latency at 6.
//
// A list that is not scaled gets the factor 256, which passes its MV through stage 3
// unchanged. In AVC direct mode list 1 computes mv0 - mvCol as ((f - 256) * mvCol + r) >> 8,
// so that no subtraction follows the multiplier.
module mvp_scale #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // issue cycle
    input  logic                        issue,
    input  logic [1:0]                  issue_mode,
    input  logic [LANES-1:0]            issue_available,
    input  logic [LANES-1:0]            issue_collocated,

    // operation held in the issue registers until it is written
    input  logic [1:0]                  mode,
    input  logic [1:0]                  lists,
    input  logic [1:0]                  standard,
    input  logic [3:0]                  target0,
    input  logic [3:0]                  target1,
    input  mvp_pkg::lane_t [LANES-1:0]  lanes,
    input  logic [31:0][7:0]            poc_distance,

    output logic                        busy,

    // scaled lane, bits [73:0], for the issue registers
    output logic [LANES-1:0]            update_lanes,
    output logic [73:0]                 update_data,

    // the issue registers hold the result
    output logic                        wb_valid
);

    import mvp_pkg::*;

    localparam logic [1:0] SPATIAL = 2'd0;
    localparam logic [1:0] TEMPORAL = 2'd1;
    localparam logic [1:0] DIRECT = 2'd2;
    localparam logic [1:0] STANDARD_AVC = 2'd1;

    logic direct;
    logic avc;

    assign direct = mode == DIRECT;
    assign avc = standard == STANDARD_AVC;

    // Lane order

    logic [LANES-1:0] qualify;
    logic [LANES-1:0] first;
    logic [LANES-1:0] following;
    logic [LANES-1:0] current;
    logic [LANES-1:0] rest;
    logic             feeding;
    logic             last;

    always_comb begin
        case (issue_mode)
            SPATIAL: qualify = issue_available & ~issue_collocated;
            TEMPORAL: qualify = issue_collocated;
            DIRECT: qualify = issue_collocated;
            default: qualify = '0;
        endcase
    end

    // Lowest lane of each mask
    assign first = qualify & (~qualify + 1'b1);
    assign following = rest & (~rest + 1'b1);
    assign last = rest == '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            feeding <= 1'b0;
        end else begin
            feeding <= issue | (feeding & !last);
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            current <= first;
            rest <= qualify & ~first;
        end else begin
            current <= following;
            rest <= rest & ~following;
        end
    end

    // Stage 1: pick, distances and reciprocals

    logic [11:0]      flags;
    logic [1:0][7:0]  stored_distance;
    logic [1:0][7:0]  target_distance;
    logic [1:0][3:0]  target;
    logic [1:0]       uses;
    logic [1:0]       long_term;
    logic [1:0][3:0]  refs;
    logic [1:0][7:0]  distance;
    logic             temporal_lane;
    logic             spatial_lane;
    logic [1:0]       active;
    logic [1:0]       source;
    logic [1:0][7:0]  td;
    logic [1:0][14:0] reciprocal;
    logic [1:0][8:0]  signed_tb;
    logic [1:0]       scale;
    logic [9:0]       fields;

    always_comb begin
        flags = '0;
        stored_distance = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            flags |= lanes[lane][M_REF0 +: 12] & {12{current[lane]}};
            stored_distance |= lanes[lane][M_TD0 +: 16] & {16{current[lane]}};
        end
    end

    assign target[0] = target0;
    assign target[1] = target1;
    assign target_distance[0] = poc_distance[{1'b0, target0}];
    assign target_distance[1] = poc_distance[{1'b1, target1}];

    assign refs[0] = flags[M_REF0 - M_REF0 +: 4];
    assign refs[1] = flags[M_REF1 - M_REF0 +: 4];
    assign uses = flags[M_USE0 - M_REF0 +: 2];
    assign long_term = flags[M_LT0 - M_REF0 +: 2];

    // td of each list's MV: its POC distance in spatial mode, else the stored one
    assign distance[0] = mode == SPATIAL ? poc_distance[{1'b0, refs[0]}] : stored_distance[0];
    assign distance[1] = mode == SPATIAL ? poc_distance[{1'b1, refs[1]}] : stored_distance[1];

    // Spatial mode scales one list, list 0 when both are named.
    assign temporal_lane = mode == TEMPORAL;
    assign spatial_lane = mode == SPATIAL && lists != 2'b00;

    assign active[0] = (temporal_lane & lists[0]) | (spatial_lane & lists[0]) | direct;
    assign active[1] = (temporal_lane & lists[1]) | (spatial_lane & !lists[0]);

    // An active list takes the other list's MV when the lane does not use its own.
    // In direct mode list 1 works on the same collocated MV as list 0.
    assign source[0] = active[0] & !uses[0];
    assign source[1] = direct ? source[0] : !(active[1] & !uses[1]);

    // The table gives |tx|, and the sign of td moves onto tb: tb * tx = (+-tb) * |tx|.
    for (genvar list = 0; list < 2; list++) begin : g_list
        assign td[list] = distance[source[list]];

        mvp_scale_reciprocal u_reciprocal (
            .distance(td[list]),
            .reciprocal(reciprocal[list])
        );

        assign signed_tb[list] = td[list][7] ? -{target_distance[list][7], target_distance[list]}
                                             : {target_distance[list][7], target_distance[list]};
        assign scale[list] = active[list] && td[list] != 8'd0
            && (mode == SPATIAL ? td[list] != target_distance[list] : !long_term[source[list]]);
    end

    // Lists and references used afterwards
    always_comb begin
        fields = flags[9:0];
        if (temporal_lane) begin
            fields[M_USE0 - M_REF0] = lists[0];
            fields[M_USE1 - M_REF0] = lists[1];
        end
        if (spatial_lane) begin
            fields[M_USE0 - M_REF0] = lists[0];
            fields[M_USE1 - M_REF0] = !lists[0];
        end
        if (active[0]) begin
            fields[M_REF0 - M_REF0 +: 4] = target[0];
        end
        if (active[1]) begin
            fields[M_REF1 - M_REF0 +: 4] = target[1];
        end
        if (direct) begin
            fields[M_USE0 - M_REF0] = 1'b1;
            fields[M_USE1 - M_REF0] = 1'b1;
            fields[M_REF0 - M_REF0 +: 4] = 4'd0;
            fields[M_REF1 - M_REF0 +: 4] = 4'd0;
        end
    end

    // Stage 1 registers

    logic                stage1_valid;
    logic                stage1_clk;
    logic                stage1_last;
    logic [LANES-1:0]    stage1_lane;
    logic [1:0][8:0]     stage1_tb;
    logic [1:0][14:0]    stage1_reciprocal;
    logic [1:0]          stage1_source;
    logic [1:0]          stage1_scale;
    logic [9:0]          stage1_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= feeding;
        end
    end

    mvp_clock_gate u_stage1_gate (
        .clk(clk),
        .en(feeding),
        .test_en(scan_en),
        .gclk(stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_last <= last;
        stage1_lane <= current;
        stage1_tb <= signed_tb;
        stage1_reciprocal <= reciprocal;
        stage1_source <= source;
        stage1_scale <= scale;
        stage1_fields <= fields;
    end

    // Stage 2: tb * tx

    logic [1:0][24:0] factor_product;

    for (genvar list = 0; list < 2; list++) begin : g_product
        assign factor_product[list] = $signed(stage1_tb[list]) * $signed({1'b0, stage1_reciprocal[list]})
            + 25'sd32;
    end

    // Stage 2 product registers

    logic                product_valid;
    logic                product_clk;
    logic                product_last;
    logic [LANES-1:0]    product_lane;
    logic [1:0][24:0]    product_value;
    logic [1:0]          product_source;
    logic [1:0]          product_scale;
    logic [9:0]          product_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= stage1_valid;
        end
    end

    mvp_clock_gate u_product_gate (
        .clk(clk),
        .en(stage1_valid),
        .test_en(scan_en),
        .gclk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_last <= stage1_last;
        product_lane <= stage1_lane;
        product_value <= factor_product;
        product_source <= stage1_source;
        product_scale <= stage1_scale;
        product_fields <= stage1_fields;
    end

    // Stage 3: distance factor with its clip, and MV pick

    logic [1:0][12:0] factor;
    logic [13:0]      direct_factor;
    logic [63:0]      vectors;
    logic [1:0][31:0] source_mv;

    for (genvar list = 0; list < 2; list++) begin : g_factor
        logic signed [17:0] quotient;
        logic               over;
        logic               under;

        assign quotient = 18'($signed(product_value[list]) >>> 6);

        // HEVC and AV1 clip to -4096..4095, AVC to -1024..1023
        assign over = !quotient[17] & (avc ? |quotient[16:10] : |quotient[16:12]);
        assign under = quotient[17] & !(avc ? &quotient[16:10] : &quotient[16:12]);

        always_comb begin
            if (!product_scale[list]) begin
                factor[list] = 13'd256;
            end else if (over) begin
                factor[list] = avc ? 13'd1023 : 13'd4095;
            end else if (under) begin
                factor[list] = avc ? 13'h1c00 : 13'h1000;
            end else begin
                factor[list] = quotient[12:0];
            end
        end

        // In direct mode list 1 gets f - 256 of list 0, taken beside the clip so that
        // it adds no level: q - 256 only decrements bits 13 to 8.
        if (list == 0) begin : g_direct
            logic [13:0] lowered;

            assign lowered = {quotient[13:8] - 6'd1, quotient[7:0]};

            always_comb begin
                if (!product_scale[0]) begin
                    direct_factor = 14'd0;
                end else if (over) begin
                    direct_factor = avc ? 14'd767 : 14'd3839;
                end else if (under) begin
                    direct_factor = avc ? 14'h3b00 : 14'h2f00;
                end else begin
                    direct_factor = lowered;
                end
            end
        end
    end

    // The MVs are picked two cycles after the mode word, as stage 4 is the first to need them.
    always_comb begin
        vectors = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            vectors |= lanes[lane][MV0_X +: 64] & {64{product_lane[lane]}};
        end
    end

    assign source_mv[0] = vectors[32 * product_source[0] +: 32];
    assign source_mv[1] = vectors[32 * product_source[1] +: 32];

    // Stage 3 registers

    logic                stage2_valid;
    logic                stage2_clk;
    logic                stage2_last;
    logic [LANES-1:0]    stage2_lane;
    logic [12:0]         stage2_factor0;
    logic [13:0]         stage2_factor1;
    logic [1:0][31:0]    stage2_mv;
    logic [9:0]          stage2_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= product_valid;
        end
    end

    mvp_clock_gate u_stage2_gate (
        .clk(clk),
        .en(product_valid),
        .test_en(scan_en),
        .gclk(stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_last <= product_last;
        stage2_lane <= product_lane;
        stage2_factor0 <= factor[0];
        stage2_factor1 <= direct ? direct_factor : {factor[1][12], factor[1]};
        stage2_mv <= source_mv;
        stage2_fields <= product_fields;
    end

    // Stage 4: MV products, registered before their clip

    logic [1:0][20:0] list0_product;
    logic [1:0][21:0] list1_product;

    for (genvar part = 0; part < 2; part++) begin : g_multiply
        logic list0_round_up;
        logic list1_round_up;

        // AVC rounds up; HEVC and AV1 round up on a negative product. The direct
        // difference follows the sign of list 0's product.
        assign list0_round_up = avc | (stage2_factor0[12] ^ stage2_mv[0][16 * part + 15]);
        assign list1_round_up = avc
            | ((direct ? stage2_factor0[12] : stage2_factor1[13]) ^ stage2_mv[1][16 * part + 15]);

        mvp_scale_product #(
            .FACTOR_BITS(13)
        ) u_list0 (
            .factor(stage2_factor0),
            .mv(stage2_mv[0][16 * part +: 16]),
            .round_up(list0_round_up),
            .shifted(list0_product[part])
        );

        mvp_scale_product #(
            .FACTOR_BITS(14)
        ) u_list1 (
            .factor(stage2_factor1),
            .mv(stage2_mv[1][16 * part +: 16]),
            .round_up(list1_round_up),
            .shifted(list1_product[part])
        );
    end

    // Stage 4 registers

    logic                stage3_valid;
    logic                stage3_clk;
    logic                stage3_last;
    logic [LANES-1:0]    stage3_lane;
    logic [1:0][20:0]    stage3_list0;
    logic [1:0][21:0]    stage3_list1;
    logic [31:0]         stage3_collocated;
    logic [9:0]          stage3_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    mvp_clock_gate u_stage3_gate (
        .clk(clk),
        .en(stage2_valid),
        .test_en(scan_en),
        .gclk(stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        stage3_last <= stage2_last;
        stage3_lane <= stage2_lane;
        stage3_list0 <= list0_product;
        stage3_list1 <= list1_product;
        stage3_collocated <= stage2_mv[1];
        stage3_fields <= stage2_fields;
    end

    // Stage 5: clip and direct difference

    logic [1:0][15:0] list0_mv;
    logic [1:0][15:0] list1_mv;

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [20:0] list0_shifted;
        logic [21:0] list1_shifted;
        logic        above;
        logic        below;
        logic [15:0] collocated;
        logic [15:0] negated;

        assign list0_shifted = stage3_list0[part];
        assign list1_shifted = stage3_list1[part];

        // List 0 clip
        assign above = !list0_shifted[20] & (|list0_shifted[19:15]);
        assign below = list0_shifted[20] & !(&list0_shifted[19:15]);

        always_comb begin
            if (above) begin
                list0_mv[part] = 16'h7fff;
            end else if (below) begin
                list0_mv[part] = 16'h8000;
            end else begin
                list0_mv[part] = list0_shifted[15:0];
            end
        end

        // List 1 clip, or the direct difference modulo 2^16. When mv0 clips, the
        // difference is taken from the clipped value: 32767 - mvCol or -32768 - mvCol.
        assign collocated = stage3_collocated[16 * part +: 16];
        assign negated = -collocated;

        always_comb begin
            if (direct) begin
                if (above) begin
                    list1_mv[part] = {collocated[15], ~collocated[14:0]};
                end else if (below) begin
                    list1_mv[part] = {~negated[15], negated[14:0]};
                end else begin
                    list1_mv[part] = list1_shifted[15:0];
                end
            end else if (!list1_shifted[21] & (|list1_shifted[20:15])) begin
                list1_mv[part] = 16'h7fff;
            end else if (list1_shifted[21] & !(&list1_shifted[20:15])) begin
                list1_mv[part] = 16'h8000;
            end else begin
                list1_mv[part] = list1_shifted[15:0];
            end
        end
    end

    assign update_data = {stage3_fields, list1_mv[1], list1_mv[0], list0_mv[1], list0_mv[0]};
    assign update_lanes = stage3_valid ? stage3_lane : '0;

    // Write-back once the last lane is in place, with busy up to it

    always_ff @(posedge clk) begin
        if (rst) begin
            wb_valid <= 1'b0;
            busy <= 1'b0;
        end else begin
            wb_valid <= stage3_valid & stage3_last;
            busy <= issue | (busy & !wb_valid);
        end
    end

endmodule
