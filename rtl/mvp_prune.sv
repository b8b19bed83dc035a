// PRUNE first stage: pair compares, dropped lanes and the lane that takes each weight
module mvp_prune #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0]  lanes,
    input  logic [27:0]                 pair_mask,
    output logic [LANES-1:0]            keep,
    output logic [LANES-1:0][LANES-1:0] match
);

    import mvp_pkg::*;

    // The mask numbers the pairs of lanes 0 to 7 as (0,1) ... (0,7), (1,2) ... (6,7).
    // Lanes above 7 are never compared.
    localparam int MASK_LANES = 8;

    // equal_pair[j][i]: enabled pair (i, j) with both lanes available and equal
    logic [LANES-1:0][LANES-1:0] equal_pair;

    for (genvar j = 0; j < LANES; j++) begin : g_high
        for (genvar i = 0; i < LANES; i++) begin : g_low
            if (i < j && j < MASK_LANES) begin : g_pair
                localparam int PAIR = i * (MASK_LANES - 1) - i * (i - 1) / 2 + (j - i - 1);
                logic equal;

                mvp_lane_equal u_equal (
                    .a(lanes[i]),
                    .b(lanes[j]),
                    .equal(equal)
                );

                assign equal_pair[j][i] = equal & pair_mask[PAIR];
            end else begin : g_none
                assign equal_pair[j][i] = 1'b0;
            end
        end

        // match[j] is one-hot on the lowest lane that drops lane j, if any
        always_comb begin
            match[j] = '0;
            for (int i = LANES - 1; i >= 0; i--) begin
                if (equal_pair[j][i]) begin
                    match[j] = '0;
                    match[j][i] = 1'b1;
                end
            end
        end

        assign keep[j] = lanes[j][M_AVAIL] & !(|equal_pair[j]);
    end

endmodule
