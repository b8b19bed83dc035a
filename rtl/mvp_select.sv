// SELECT: the final candidate into lane 0, by merge index, AMVP indices, lane or pair
module mvp_select #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0] lanes_a,
    input  mvp_pkg::lane_t [1:0]       lanes_b,
    input  logic [1:0]                 kind,
    input  logic [3:0]                 index,
    input  logic [2:0]                 merge_idx,
    input  logic                       mvp0,
    input  logic                       mvp1,
    input  logic                       use0,
    input  logic                       use1,
    input  logic [3:0]                 ref0,
    input  logic [3:0]                 ref1,
    output mvp_pkg::lane_t [LANES-1:0] result
);

    import mvp_pkg::*;

    localparam logic [1:0] MERGE = 2'd0;
    localparam logic [1:0] AMVP = 2'd1;
    localparam logic [1:0] LANE = 2'd2;

    logic [3:0] index_a;
    lane_t      picked_a;
    lane_t      picked_b;
    lane_t      source_a;
    lane_t      source_b;
    lane_t      chosen;

    // Lane of va: merge_idx, mvp0, imm or 0; lane of vb: mvp1 or 0
    always_comb begin
        case (kind)
            MERGE: index_a = {1'b0, merge_idx};
            AMVP: index_a = {3'd0, mvp0};
            LANE: index_a = index;
            default: index_a = 4'd0;
        endcase
    end

    always_comb begin
        picked_a = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (index_a == 4'(lane)) begin
                picked_a = lanes_a[lane];
            end
        end
    end

    assign picked_b = kind == AMVP && mvp1 ? lanes_b[1] : lanes_b[0];

    // An unavailable lane stands for zero MVs on list 0
    always_comb begin
        source_a = picked_a;
        if (!picked_a[M_AVAIL]) begin
            source_a = '0;
            source_a[M_USE0] = 1'b1;
        end
        source_b = picked_b;
        if (!picked_b[M_AVAIL]) begin
            source_b = '0;
            source_b[M_USE0] = 1'b1;
        end
    end

    always_comb begin
        chosen = '0;
        case (kind)
            MERGE, LANE: begin
                chosen = source_a;
            end
            AMVP: begin
                chosen[MV0_X +: 32] = source_a[MV0_X +: 32];
                chosen[MV1_X +: 32] = source_b[MV1_X +: 32];
                chosen[M_REF0 +: 4] = ref0;
                chosen[M_REF1 +: 4] = ref1;
                chosen[M_USE0] = use0;
                chosen[M_USE1] = use1;
            end
            default: begin
                chosen[MV0_X +: 32] = source_a[MV0_X +: 32];
                chosen[MV1_X +: 32] = source_b[MV1_X +: 32];
                chosen[M_REF0 +: 4] = source_a[M_REF0 +: 4];
                chosen[M_REF1 +: 4] = source_b[M_REF1 +: 4];
                chosen[M_USE0] = source_a[M_USE0];
                chosen[M_USE1] = source_b[M_USE1];
                chosen[M_LT0] = source_a[M_LT0];
                chosen[M_LT1] = source_b[M_LT1];
            end
        endcase
        chosen[M_AVAIL] = 1'b1;
    end

    always_comb begin
        result = '0;
        result[0] = chosen;
    end

endmodule
