`timescale 1ns/1ps

// Shift mode on the stitched netlist: a pattern into every chain, scan_out recorded each cycle
module scan_flush_tb;

  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int cycles = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Only the clock, the held resets and the scan ports are driven: with scan_en high
  // every flop takes SI and every clock gate is open.
  mvp_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .lite_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, at a phase of its own on each chain, with a marker of five ones that
  // the repeat never holds, placed apart on each chain so that a crossed chain shows.
  function automatic logic pattern(int chain, int cycle);
    int marker = 16 + 6 * chain;
    if (cycle >= marker && cycle < marker + 5) return 1'b1;
    if (cycle == marker - 1 || cycle == marker + 5) return 1'b0;
    return 1'(((cycle + chain) >> 1) & 1);
  endfunction

  // A bit goes in half a period before its edge, and scan_out is read half a period after.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) $fatal(1, "scan-flush: no +cycles=N");
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) scan_in[chain] = pattern(chain, cycle);
      @(posedge clk);
      @(negedge clk);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
