// Behavioural model of the fakeregfile_128x64 macro, for simulation only
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [128];

    // write port: bits with a mask bit of 1 are replaced, and an unknown control or address
    // makes the whole array unknown
    always_ff @(posedge wclk) begin
        if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
            for (int word = 0; word < 128; word++) begin
                memory[word] <= 'x;
            end
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read port: rdata_out keeps the last read data while ren_in is low
    always_ff @(posedge rclk) begin
        if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
            rdata_out <= 'x;
        end else if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
