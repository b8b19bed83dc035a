// Clock-edge counters for the macros and clock gates, bound into the models or the macro wrappers

// clock pin of a macro, against its enable at the edges of the counting clock
module mvp_activity_pin (
    input logic clk,
    input logic enable,
    input logic pin
);

    longint open = 0;
    longint unknown = 0;
    longint pulses = 0;
    longint unknown_pulses = 0;

    always @(posedge clk) begin
        if ($isunknown(enable)) begin
            unknown++;
        end else if (enable) begin
            open++;
        end
    end

    // A gate whose latched enable is still unknown passes X, and a rise to X is a posedge too.
    always @(posedge pin) begin
        if (pin === 1'b1) begin
            pulses++;
        end else begin
            unknown_pulses++;
        end
    end

endmodule

// single-port SRAM macro, counted in the macro itself (MACRO empty) or in its wrapper,
// where MACRO names the macro's instance
module mvp_activity_sram #(
    parameter string MACRO = ""
) (
    input logic clk,
    input logic ce,
    input logic we,
    input logic pin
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

    mvp_activity_pin u_pin (.clk(clk), .enable(ce), .pin(pin));

    final begin
        if (MACRO == "") begin
            $display("ACTIVITY sram %m edges %0d read %0d write %0d both 0 idle %0d unknown %0d we_high %0d",
                     edges, reads, writes, idle, unknown, we_high);
        end else begin
            $display("ACTIVITY sram %m macro %s edges %0d read %0d write %0d both 0 idle %0d unknown %0d we_high %0d %s",
                     MACRO, edges, reads, writes, idle, unknown, we_high,
                     $sformatf("pin clk pulses %0d open %0d unknown %0d xpulses %0d",
                               u_pin.pulses, u_pin.open, u_pin.unknown, u_pin.unknown_pulses));
        end
    end

endmodule

// register file macro, one read and one write port, counted like the SRAM
module mvp_activity_regfile #(
    parameter string MACRO = ""
) (
    input logic clk,
    input logic ren,
    input logic wen,
    input logic write_pin,
    input logic read_pin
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

    mvp_activity_pin u_write_pin (.clk(clk), .enable(wen), .pin(write_pin));
    mvp_activity_pin u_read_pin (.clk(clk), .enable(ren), .pin(read_pin));

    final begin
        if (MACRO == "") begin
            $display("ACTIVITY regfile %m edges %0d read %0d write %0d both %0d idle %0d unknown %0d",
                     edges, reads, writes, both, idle, unknown);
        end else begin
            $display("ACTIVITY regfile %m macro %s edges %0d read %0d write %0d both %0d idle %0d unknown %0d %s %s",
                     MACRO, edges, reads, writes, both, idle, unknown,
                     $sformatf("pin wclk pulses %0d open %0d unknown %0d xpulses %0d", u_write_pin.pulses,
                               u_write_pin.open, u_write_pin.unknown, u_write_pin.unknown_pulses),
                     $sformatf("pin rclk pulses %0d open %0d unknown %0d xpulses %0d", u_read_pin.pulses,
                               u_read_pin.open, u_read_pin.unknown, u_read_pin.unknown_pulses));
        end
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
