// PRUNE second stage: weights of dropped lanes added to the lane that matched them
module mvp_list_weight #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0]  lanes,
    input  logic [LANES-1:0][LANES-1:0] match,
    input  logic                        accumulate,
    output mvp_pkg::lane_t [LANES-1:0]  result
);

    import mvp_pkg::*;

    localparam int SUM_BITS = 8 + $clog2(LANES);

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [SUM_BITS-1:0] total;
        logic [7:0]          weight;

        always_comb begin
            total = SUM_BITS'(lanes[i][M_TD0 +: 8]);
            for (int j = 0; j < LANES; j++) begin
                if (match[j][i]) begin
                    total = total + SUM_BITS'(lanes[j][M_TD0 +: 8]);
                end
            end
        end

        assign weight = |total[SUM_BITS-1:8] ? 8'hff : total[7:0];

        always_comb begin
            result[i] = lanes[i];
            if (accumulate) begin
                result[i][M_TD0 +: 8] = weight;
            end
        end
    end

endmodule
