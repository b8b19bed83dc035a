// Behavioural model of the fakeram_256x128 macro, for simulation only
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0]  wd_in,
    output logic [127:0]  rd_out
);

    logic [127:0] memory [256];

    // A write replaces the word and leaves rd_out as it was. A cycle with ce_in low keeps the
    // last read data on rd_out. A write whose control or address is unknown makes the whole
    // array unknown, and so does an unknown ce_in.
    always_ff @(posedge clk) begin
        if ($isunknown(ce_in) || (ce_in && $isunknown(we_in)) || (ce_in && we_in && $isunknown(addr_in))) begin
            rd_out <= 'x;
            for (int word = 0; word < 256; word++) begin
                memory[word] <= 'x;
            end
        end else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
        end
    end

endmodule
