// 128-bit by 256-word single-port SRAM with its read-data capture register
module mvp_sram_256x128 #(
    parameter int READ_BITS = 128
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 ce,
    input  logic                 we,
    input  logic [7:0]           addr,
    input  logic [127:0]         wdata,
    output logic [READ_BITS-1:0] rdata
);

    logic [127:0] macro_rdata;
    logic         read_pending;
    logic         capture_clk;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // The capture register takes the macro output at the edge after each read and holds it
    // until the next read, so rdata stays valid for as long as the user needs it.
    always_ff @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    mvp_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (read_pending),
        .test_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata <= macro_rdata[READ_BITS-1:0];
    end

endmodule
