// Candidate scratch: 128 entries of 96 bits in two register files
module mvp_scratch (
    input  logic        clk,
    input  logic        scan_en,

    // read port
    input  logic        ren,
    input  logic [6:0]  raddr,
    input  logic        rd_hold,
    output logic [95:0] rdata,

    // write port
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [95:0] wdata
);

    mvp_regfile_128x64 u_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (ren),
        .raddr   (raddr),
        .rd_hold (rd_hold),
        .wen     (wen),
        .waddr   (waddr),
        .wdata   (wdata[63:0]),
        .rdata   (rdata[63:0])
    );

    // bits 95:64 sit in the low half of the second file
    mvp_regfile_128x64 #(
        .READ_BITS (32)
    ) u_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (ren),
        .raddr   (raddr),
        .rd_hold (rd_hold),
        .wen     (wen),
        .waddr   (waddr),
        .wdata   ({32'd0, wdata[95:64]}),
        .rdata   (rdata[95:64])
    );

endmodule
