// Vector registers V0 to V3 with per-lane write enables and six read ports
module mvp_vector_regs #(
    parameter int LANES = 8
) (
    input  logic clk,
    input  logic scan_en,

    // write ports: mem unit, arith unit (two), list unit (two)
    input  logic                            mem_wb_valid,
    input  logic [1:0]                      mem_wb_vd,
    input  logic [LANES-1:0]                mem_wb_lanes,
    input  mvp_pkg::lane_t [LANES-1:0]      mem_wb_data,
    input  logic                            arith_wb_valid,
    input  logic [1:0]                      arith_wb_vd,
    input  logic [LANES-1:0]                arith_wb_lanes,
    input  mvp_pkg::lane_t [LANES-1:0]      arith_wb_data,
    input  logic                            arith_wb2_valid,
    input  logic [1:0]                      arith_wb2_vd,
    input  logic [LANES-1:0]                arith_wb2_lanes,
    input  mvp_pkg::lane_t [LANES-1:0]      arith_wb2_data,
    input  logic                            list_wb_valid,
    input  logic [1:0]                      list_wb_vd,
    input  logic [LANES-1:0]                list_wb_lanes,
    input  mvp_pkg::lane_t [LANES-1:0]      list_wb_data,
    input  logic                            list_wb2_valid,
    input  logic [1:0]                      list_wb2_vd,
    input  logic [LANES-1:0]                list_wb2_lanes,
    input  mvp_pkg::lane_t [LANES-1:0]      list_wb2_data,

    // read ports
    input  logic [1:0]                      a_va,
    input  logic [1:0]                      b_va,
    input  logic [1:0]                      c_va,
    input  logic [1:0]                      c_vb,
    input  logic [1:0]                      br_va,
    input  logic [1:0]                      br_vb,
    output mvp_pkg::lane_t [LANES-1:0]      a_va_data,
    output mvp_pkg::lane_t [LANES-1:0]      b_va_data,
    output mvp_pkg::lane_t [LANES-1:0]      c_va_data,
    output mvp_pkg::lane_t [LANES-1:0]      c_vb_data,
    output mvp_pkg::lane_t [LANES-1:0]      br_va_data,
    output mvp_pkg::lane_t [LANES-1:0]      br_vb_data,
    output logic [3:0][LANES-1:0]           avail
);

    localparam int PORTS = 4;

    // The arithmetic unit's two results never come in one cycle, because it takes
    // no new op while a SCALE is busy, so they share one port.
    logic                                   arith_valid;
    logic [1:0]                             arith_vd;
    logic [LANES-1:0]                       arith_lanes;
    mvp_pkg::lane_t [LANES-1:0]             arith_data;

    assign arith_valid = arith_wb_valid | arith_wb2_valid;
    assign arith_vd = arith_wb_valid ? arith_wb_vd : arith_wb2_vd;
    assign arith_lanes = arith_wb_valid ? arith_wb_lanes : arith_wb2_lanes;
    assign arith_data = arith_wb_valid ? arith_wb_data : arith_wb2_data;

    a_arith_single: assert property (@(posedge clk) !(arith_wb_valid === 1'b1 && arith_wb2_valid === 1'b1));

    logic [PORTS-1:0]                       port_valid;
    logic [PORTS-1:0][1:0]                  port_vd;
    logic [PORTS-1:0][LANES-1:0]            port_lanes;
    mvp_pkg::lane_t [PORTS-1:0][LANES-1:0]  port_data;

    assign port_valid = {list_wb2_valid, list_wb_valid, arith_valid, mem_wb_valid};
    assign port_vd = {list_wb2_vd, list_wb_vd, arith_vd, mem_wb_vd};
    assign port_lanes = {list_wb2_lanes, list_wb_lanes, arith_lanes, mem_wb_lanes};
    assign port_data = {list_wb2_data, list_wb_data, arith_data, mem_wb_data};

    mvp_pkg::lane_t [3:0][LANES-1:0] vreg;

    // The scoreboard keeps writes in one cycle on different registers, so the port
    // data is merged with an AND-OR select.
    for (genvar r = 0; r < 4; r++) begin : g_reg
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic [PORTS-1:0] hit;
            logic write;
            mvp_pkg::lane_t write_data;
            logic lane_clk;

            for (genvar p = 0; p < PORTS; p++) begin : g_port
                assign hit[p] = port_valid[p] & (port_vd[p] == 2'(r)) & port_lanes[p][l];
            end

            assign write = |hit;

            always_comb begin
                write_data = '0;
                for (int p = 0; p < PORTS; p++) begin
                    write_data = write_data | (port_data[p][l] & {mvp_pkg::LANE_BITS{hit[p]}});
                end
            end

            mvp_clock_gate u_gate (
                .clk(clk),
                .en(write),
                .test_en(scan_en),
                .gclk(lane_clk)
            );

            mvp_pkg::lane_t value;

            always_ff @(posedge lane_clk) begin
                value <= write_data;
            end

            assign vreg[r][l] = value;
        end
    end

    // read ports
    assign a_va_data = vreg[a_va];
    assign b_va_data = vreg[b_va];
    assign c_va_data = vreg[c_va];
    assign c_vb_data = vreg[c_vb];
    assign br_va_data = vreg[br_va];
    assign br_vb_data = vreg[br_vb];

    for (genvar r = 0; r < 4; r++) begin : g_avail
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            assign avail[r][l] = vreg[r][l][mvp_pkg::M_AVAIL];
        end
    end

endmodule
