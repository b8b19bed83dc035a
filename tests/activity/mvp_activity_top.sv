// The testbench as it is, with the activity counters beside it
module mvp_activity_top;

    mvp_tb u_bench ();

    mvp_activity_monitor u_monitor (
        .clk      (u_bench.dut.clk),
        .clk_lite (u_bench.dut.clk_lite)
    );

    mvp_activity_macros u_macros ();

    bind ICGx1_ASAP7_75t_R mvp_activity_gate u_activity (.clk(CLK), .enable_latched(enable_latched), .gclk(GCLK));

endmodule
