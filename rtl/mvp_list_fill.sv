// FILLZ: unavailable lanes below a limit become zero candidates
module mvp_list_fill #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0] lanes,
    input  logic [3:0]                 limit,
    input  logic [1:0]                 lists,
    input  logic                       count_refs,
    input  logic [3:0]                 num_ref_m1,
    output mvp_pkg::lane_t [LANES-1:0] result
);

    import mvp_pkg::*;

    logic [LANES-1:0] fill;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_fill
        assign fill[lane] = !lanes[lane][M_AVAIL] && 4'(lane) < limit;
    end

    // The reference of a filled lane counts the lanes filled below it, up to the last reference.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [3:0] filled_below;
        logic [3:0] reference;
        lane_t      zero_candidate;

        always_comb begin
            filled_below = 4'd0;
            for (int lower = 0; lower < lane; lower++) begin
                filled_below = filled_below + 4'(fill[lower]);
            end
        end

        always_comb begin
            if (!count_refs) begin
                reference = 4'd0;
            end else if (filled_below > num_ref_m1) begin
                reference = num_ref_m1;
            end else begin
                reference = filled_below;
            end
        end

        always_comb begin
            zero_candidate = '0;
            zero_candidate[M_REF0 +: 4] = reference;
            zero_candidate[M_REF1 +: 4] = reference;
            zero_candidate[M_USE0] = lists[0];
            zero_candidate[M_USE1] = lists[1];
            zero_candidate[M_AVAIL] = 1'b1;
        end

        assign result[lane] = fill[lane] ? zero_candidate : lanes[lane];
    end

endmodule
