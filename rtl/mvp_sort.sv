// SORT first stage: output position of each lane, stable by availability then weight
module mvp_sort #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0]                  lanes,
    input  logic [3:0]                                  first,
    input  logic [3:0]                                  last,
    output logic [LANES-1:0][$clog2(LANES)-1:0]         dest
);

    import mvp_pkg::*;

    localparam int INDEX_BITS = $clog2(LANES);

    logic [LANES-1:0]      in_range;
    logic [LANES-1:0][8:0] key;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_key
        if (lane == 0) begin : g_bottom
            assign in_range[lane] = first == 4'd0;
        end else begin : g_above
            assign in_range[lane] = first <= 4'(lane) && 4'(lane) <= last;
        end
        assign key[lane] = {lanes[lane][M_AVAIL], lanes[lane][M_TD0 +: 8]};
    end

    // A lane goes behind every lane in range with a larger key, and behind a lower
    // lane with the same key.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
        logic [LANES-1:0]      ahead;
        logic [INDEX_BITS-1:0] count;

        for (genvar other = 0; other < LANES; other++) begin : g_other
            if (other < lane) begin : g_lower
                assign ahead[other] = in_range[other] && key[other] >= key[lane];
            end else if (other > lane) begin : g_higher
                assign ahead[other] = in_range[other] && key[other] > key[lane];
            end else begin : g_self
                assign ahead[other] = 1'b0;
            end
        end

        always_comb begin
            count = '0;
            for (int other = 0; other < LANES; other++) begin
                count = count + INDEX_BITS'(ahead[other]);
            end
        end

        assign dest[lane] = in_range[lane] ? INDEX_BITS'(first) + count : INDEX_BITS'(lane);
    end

endmodule
