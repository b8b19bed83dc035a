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

    // The write port is registered beside the macros, because its data comes from two
    // far users. Writes land a cycle late, which the busy bits already allow for: no user
    // reads an entry within two cycles of its write.
    logic        write_q;
    logic [6:0]  waddr_q;
    logic [95:0] wdata_q;
    logic        write_clk;

    always_ff @(posedge clk) begin
        write_q <= wen;
    end

    mvp_clock_gate u_write_gate (
        .clk(clk),
        .en(wen),
        .test_en(scan_en),
        .gclk(write_clk)
    );

    always_ff @(posedge write_clk) begin
        waddr_q <= waddr;
        wdata_q <= wdata;
    end

    mvp_regfile_128x64 u_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (ren),
        .raddr   (raddr),
        .rd_hold (rd_hold),
        .wen     (write_q),
        .waddr   (waddr_q),
        .wdata   (wdata_q[63:0]),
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
        .wen     (write_q),
        .waddr   (waddr_q),
        .wdata   ({32'd0, wdata_q[95:64]}),
        .rdata   (rdata[95:64])
    );

endmodule
