// Lane crossbar of PRUNE and SORT: each placed lane goes to its output position
module mvp_list_route #(
    parameter int LANES = 8
) (
    input  mvp_pkg::lane_t [LANES-1:0]              lanes,
    input  logic [LANES-1:0]                        place,
    input  logic                                    compact,
    input  logic [LANES-1:0][$clog2(LANES)-1:0]     dest,
    output mvp_pkg::lane_t [LANES-1:0]              result
);

    localparam int INDEX_BITS = $clog2(LANES);

    // Position: given, or the number of placed lanes below when compacting
    logic [LANES-1:0][INDEX_BITS-1:0] position;

    for (genvar source = 0; source < LANES; source++) begin : g_position
        logic [INDEX_BITS-1:0] below;

        always_comb begin
            below = '0;
            for (int lower = 0; lower < source; lower++) begin
                below = below + INDEX_BITS'(place[lower]);
            end
        end

        assign position[source] = compact ? below : dest[source];
    end

    // Output lanes that no input reaches are all zeros, which is an unavailable lane.
    for (genvar target = 0; target < LANES; target++) begin : g_target
        mvp_pkg::lane_t merged;

        always_comb begin
            merged = '0;
            for (int source = 0; source < LANES; source++) begin
                if (place[source] && position[source] == INDEX_BITS'(target)) begin
                    merged = merged | lanes[source];
                end
            end
        end

        assign result[target] = merged;
    end

endmodule
