// Collocated store: two halves of 256 units, one in use by the gather and one filled from memory.
// A gather reads the bottom-right entry and then the centre entry of its half in consecutive
// cycles. The first result moves into the hold register when the second is captured, so both
// sit in registers next to the macros when the gather's last stage picks them.
module mvp_col_store (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              in_use,

    // gather reads
    input  logic              rd_ce,
    input  logic              rd_half,
    input  logic [7:0]        rd_addr,
    output logic [1:0][95:0]  rd_data,
    output logic [95:0]       rd_hold_data,

    // fill writes into the idle half
    input  logic              fill_we,
    input  logic [7:0]        fill_addr,
    input  logic [95:0]       fill_data
);

    logic [1:0]       read_sel;
    logic [1:0]       write_sel;
    logic             read_q;
    logic             read_half_q;
    logic             hold_clk;

    for (genvar half = 0; half < 2; half++) begin : g_half
        logic       ce;
        logic [7:0] addr;

        assign read_sel[half] = rd_ce & (rd_half == half[0]);
        assign write_sel[half] = fill_we & (in_use != half[0]);
        assign ce = read_sel[half] | write_sel[half];
        assign addr = write_sel[half] ? fill_addr : rd_addr;

        if (half == 0) begin : g_half0
            mvp_sram_256x64 u_col_mv0 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (write_sel[half]),
                .addr    (addr),
                .wdata   (fill_data[63:0]),
                .rdata   (rd_data[half][63:0])
            );

            mvp_sram_256x32 u_col_mode0 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (write_sel[half]),
                .addr    (addr),
                .wdata   (fill_data[95:64]),
                .rdata   (rd_data[half][95:64])
            );
        end else begin : g_half1
            mvp_sram_256x64 u_col_mv1 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (write_sel[half]),
                .addr    (addr),
                .wdata   (fill_data[63:0]),
                .rdata   (rd_data[half][63:0])
            );

            mvp_sram_256x32 u_col_mode1 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (write_sel[half]),
                .addr    (addr),
                .wdata   (fill_data[95:64]),
                .rdata   (rd_data[half][95:64])
            );
        end
    end

    // hold register
    always_ff @(posedge clk) begin
        read_q <= rd_ce;
        read_half_q <= rd_half;
    end

    mvp_clock_gate u_hold_gate (
        .clk     (clk),
        .en      (read_q),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        rd_hold_data <= rd_data[read_half_q];
    end

    // the gather and the fill never meet in one half
    a_half_exclusive: assert property (@(posedge clk) !((read_sel & write_sel) !== 2'b00 && !$isunknown(read_sel & write_sel)));

endmodule
