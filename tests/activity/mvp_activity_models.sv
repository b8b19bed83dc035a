// Macro counters on the models' own clock pins, for designs whose macro clocks are not gated
module mvp_activity_macros;

    bind fakeram_256x128 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in), .pin(clk));
    bind fakeram_256x64 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in), .pin(clk));
    bind fakeram7_256x32 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in), .pin(clk));
    bind fakeregfile_128x64 mvp_activity_regfile u_activity (.clk(rclk), .ren(ren_in), .wen(wen_in),
        .write_pin(wclk), .read_pin(rclk));

endmodule
