// Clock-edge counters for the macros and clock gates, bound into their simulation models

// single-port SRAM macro
module mvp_activity_sram (
    input logic clk,
    input logic ce,
    input logic we
);

    longint edges = 0;
    longint reads = 0;
    longint writes = 0;
    longint idle = 0;
    longint unknown = 0;
    longint we_high = 0;

    always @(posedge clk) begin
        edges++;
        if (we === 1'b1) begin
            we_high++;
        end
        if ($isunknown(ce) || (ce && $isunknown(we))) begin
            unknown++;
        end else if (ce && we) begin
            writes++;
        end else if (ce) begin
            reads++;
        end else begin
            idle++;
        end
    end

    final begin
        $display("ACTIVITY sram %m edges %0d read %0d write %0d both 0 idle %0d unknown %0d we_high %0d",
                 edges, reads, writes, idle, unknown, we_high);
    end

endmodule

// register file macro, one read and one write port on the same clock
module mvp_activity_regfile (
    input logic clk,
    input logic ren,
    input logic wen
);

    longint edges = 0;
    longint reads = 0;
    longint writes = 0;
    longint both = 0;
    longint idle = 0;
    longint unknown = 0;

    always @(posedge clk) begin
        edges++;
        if ($isunknown(ren) || $isunknown(wen)) begin
            unknown++;
        end else if (ren && wen) begin
            both++;
        end else if (wen) begin
            writes++;
        end else if (ren) begin
            reads++;
        end else begin
            idle++;
        end
    end

    final begin
        $display("ACTIVITY regfile %m edges %0d read %0d write %0d both %0d idle %0d unknown %0d",
                 edges, reads, writes, both, idle, unknown);
    end

endmodule

// clock gate
module mvp_activity_gate (
    input logic clk,
    input logic enable_latched,
    input logic gclk
);

    longint edges = 0;
    longint open = 0;
    longint unknown = 0;
    longint pulses = 0;

    // The latch is closed while clk is high, so its value at the rising edge is the one
    // that passes this edge's pulse.
    always @(posedge clk) begin
        edges++;
        if ($isunknown(enable_latched)) begin
            unknown++;
        end else if (enable_latched) begin
            open++;
        end
    end

    always @(posedge gclk) begin
        pulses++;
    end

    final begin
        $display("ACTIVITY gate %m edges %0d open %0d unknown %0d pulses %0d", edges, open, unknown, pulses);
    end

endmodule

// clocks and end of the run
module mvp_activity_monitor (
    input logic clk,
    input logic clk_lite
);

    timeunit 1ns;
    timeprecision 1ps;

    longint clk_edges = 0;
    longint lite_edges = 0;

    always @(posedge clk) begin
        clk_edges++;
    end

    always @(posedge clk_lite) begin
        lite_edges++;
    end

    final begin
        $display("ACTIVITY clock clk edges %0d", clk_edges);
        $display("ACTIVITY clock clk_lite edges %0d", lite_edges);
        $display("ACTIVITY end %.3f ns", $realtime);
    end

endmodule
