// The testbench as it is, with the activity counters beside it
module mvp_activity_top;

    mvp_tb u_bench ();

    mvp_activity_monitor u_monitor (
        .clk      (u_bench.dut.clk),
        .clk_lite (u_bench.dut.clk_lite)
    );

    bind fakeram_256x128 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in));
    bind fakeram_256x64 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in));
    bind fakeram7_256x32 mvp_activity_sram u_activity (.clk(clk), .ce(ce_in), .we(we_in));
    bind fakeregfile_128x64 mvp_activity_regfile u_activity (.clk(rclk), .ren(ren_in), .wen(wen_in));
    bind ICGx1_ASAP7_75t_R mvp_activity_gate u_activity (.clk(CLK), .enable_latched(enable_latched), .gclk(GCLK));

endmodule
