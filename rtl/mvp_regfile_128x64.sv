// 64-bit by 128-word register file (one read, one write port) with its read-data capture register
module mvp_regfile_128x64 #(
    parameter int READ_BITS = 64
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 ren,
    input  logic [6:0]           raddr,
    input  logic                 rd_hold,
    input  logic                 wen,
    input  logic [6:0]           waddr,
    input  logic [63:0]          wdata,
    output logic [READ_BITS-1:0] rdata
);

    logic [63:0] macro_rdata;
    logic        read_pending;
    logic        capture_en;
    logic        capture_clk;

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (macro_rdata)
    );

    // The macro keeps its read data while ren is low, so it serves as one more stage of
    // a stream: with rd_hold high the capture waits and the data stays pending there.
    // The user must not read again while data is pending and held.
    always_ff @(posedge clk) begin
        read_pending <= ren | (read_pending & rd_hold);
    end

    assign capture_en = read_pending & ~rd_hold;

    mvp_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (capture_en),
        .test_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata <= macro_rdata[READ_BITS-1:0];
    end

endmodule
