// One scaled MV component before its clip: (f * mv + 127 or 128) >> 8
module mvp_scale_product #(
    parameter int FACTOR_BITS = 13
) (
    input  logic [FACTOR_BITS-1:0] factor,
    input  logic [15:0]            mv,
    input  logic                   round_up,
    output logic [FACTOR_BITS+7:0] shifted
);

    localparam int PRODUCT_BITS = FACTOR_BITS + 16;

    logic signed [PRODUCT_BITS-1:0] rounding;
    logic signed [PRODUCT_BITS-1:0] product;

    // Adding 128 instead of 127 for a negative product gives the HEVC rounding
    // sign(p) * ((|p| + 127) >> 8) without taking the magnitude.
    assign rounding = round_up ? PRODUCT_BITS'(128) : PRODUCT_BITS'(127);
    assign product = $signed(factor) * $signed(mv) + rounding;
    assign shifted = (FACTOR_BITS + 8)'(product >>> 8);

endmodule
