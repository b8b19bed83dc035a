// Macro counters in the wrappers, on their free-running clk, with the macros' clock pins beside
module mvp_activity_macros;

    // A gated pin sees only the edges with its enable high, so the idle cycles and a
    // register file's writes on rclk can only be counted on the wrapper's clk.
    bind mvp_sram_256x128 mvp_activity_sram #(.MACRO("u_macro")) u_activity (.clk(clk), .ce(ce), .we(we),
        .pin(u_macro.clk));
    bind mvp_sram_256x64 mvp_activity_sram #(.MACRO("u_macro")) u_activity (.clk(clk), .ce(ce), .we(we),
        .pin(u_macro.clk));
    bind mvp_sram_256x32 mvp_activity_sram #(.MACRO("u_macro")) u_activity (.clk(clk), .ce(ce), .we(we),
        .pin(u_macro.clk));
    bind mvp_regfile_128x64 mvp_activity_regfile #(.MACRO("u_macro")) u_activity (.clk(clk), .ren(ren),
        .wen(wen), .write_pin(u_macro.wclk), .read_pin(u_macro.rclk));

endmodule
