// Magnitude of the reciprocal (16384 + |td| / 2) / td of a signed POC distance
module mvp_scale_reciprocal (
    input  logic [7:0]  distance,
    output logic [14:0] reciprocal
);

    logic [6:0]  magnitude;
    logic [14:0] entry [128];

    assign magnitude = (distance[6:0] ^ {7{distance[7]}}) + 7'(distance[7]);

    // The table is indexed by |td| mod 128, so entry 0 holds |td| = 128. A td of 0 is
    // never scaled and reads that entry too.
    for (genvar code = 0; code < 128; code++) begin : g_entry
        localparam int MAGNITUDE = code == 0 ? 128 : code;
        localparam int QUOTIENT = (16384 + MAGNITUDE / 2) / MAGNITUDE;

        assign entry[code] = 15'(QUOTIENT);
    end

    assign reciprocal = entry[magnitude];

endmodule
