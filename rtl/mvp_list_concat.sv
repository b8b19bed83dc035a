// CONCAT: available lanes of va, then those of vb, cut to LANES
module mvp_list_concat #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0] lanes_a,
    input  mvp_pkg::lane_t [LANES-1:0] lanes_b,
    output mvp_pkg::lane_t [LANES-1:0] result
);

    import mvp_pkg::*;

    localparam int COUNT_BITS = $clog2(LANES) + 1;

    logic [LANES-1:0]                 available_a;
    logic [LANES-1:0]                 available_b;
    logic [LANES-1:0][COUNT_BITS-1:0] position_a;
    logic [LANES-1:0][COUNT_BITS-1:0] position_b;
    logic [COUNT_BITS-1:0]            total_a;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_available
        assign available_a[lane] = lanes_a[lane][M_AVAIL];
        assign available_b[lane] = lanes_b[lane][M_AVAIL];
    end

    // Output position of each lane: the available lanes before it
    always_comb begin
        total_a = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            total_a = total_a + COUNT_BITS'(available_a[lane]);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_position
        logic [COUNT_BITS-1:0] below_a;
        logic [COUNT_BITS-1:0] below_b;

        always_comb begin
            below_a = '0;
            below_b = '0;
            for (int lower = 0; lower < lane; lower++) begin
                below_a = below_a + COUNT_BITS'(available_a[lower]);
                below_b = below_b + COUNT_BITS'(available_b[lower]);
            end
        end

        assign position_a[lane] = below_a;
        assign position_b[lane] = total_a + below_b;
    end

    // A lane of va only moves down, so output lane k takes va lanes k and above.
    for (genvar target = 0; target < LANES; target++) begin : g_target
        lane_t merged;

        always_comb begin
            merged = '0;
            for (int source = target; source < LANES; source++) begin
                if (available_a[source] && position_a[source] == COUNT_BITS'(target)) begin
                    merged = merged | lanes_a[source];
                end
            end
            for (int source = 0; source < LANES; source++) begin
                if (available_b[source] && position_b[source] == COUNT_BITS'(target)) begin
                    merged = merged | lanes_b[source];
                end
            end
        end

        assign result[target] = merged;
    end

endmodule
