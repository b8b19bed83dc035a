// MVD add of MVDADD on lane 0, written back one edge after issue
module mvp_mvd_add #(
    parameter int LANES = 8
) (
    // operation held in the issue registers
    input  logic                        start,
    input  logic [1:0]                  vd,
    input  logic                        clip,
    input  logic [3:0][15:0]            mvd,
    input  mvp_pkg::lane_t [LANES-1:0]  lanes,

    output logic                        wb_valid,
    output logic [1:0]                  wb_vd,
    output mvp_pkg::lane_t [LANES-1:0]  wb_data
);

    import mvp_pkg::*;

    logic [3:0][15:0] sum;

    // Components in lane order: mv0_x, mv0_y, mv1_x, mv1_y
    for (genvar part = 0; part < 4; part++) begin : g_part
        logic [15:0] mv;
        logic [16:0] total;
        logic        used;

        assign mv = lanes[0][16 * part +: 16];
        assign used = part < 2 ? lanes[0][M_USE0] : lanes[0][M_USE1];
        assign total = {mv[15], mv} + {mvd[part][15], mvd[part]};

        always_comb begin
            if (!used) begin
                sum[part] = mv;
            end else if (clip && total[16] != total[15]) begin
                sum[part] = total[16] ? 16'h8000 : 16'h7fff;
            end else begin
                sum[part] = total[15:0];
            end
        end
    end

    always_comb begin
        wb_data = lanes;
        wb_data[0][MV0_X +: 64] = sum;
    end

    assign wb_valid = start;
    assign wb_vd = vd;

endmodule
