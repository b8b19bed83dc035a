// Reset synchronizers, the clk/2 divider for clk_lite and the stretched Lite reset.
// Both reset pins are synchronized on clk. The synchronizer outputs reset the port
// handshake registers, and one register later the rest of their domain, so the readies
// fall a cycle before the domain enters reset. The divider enable toggles every core
// cycle and is held only while both resets are asserted, so clk_lite stops at power-on
// alone. The Lite reset is stretched over four clk_lite edges after the divider runs,
// and lite_live rises only after that.
module mvp_clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic lite_rst_n,
    input  logic scan_en,

    output logic clk_lite,
    output logic lite_phase,

    // core domain
    output logic core_rst,
    output logic core_rst_early,
    output logic por_rst,

    // Lite domain
    output logic lite_rst,
    output logic lite_rst_early,
    output logic lite_live
);

    localparam logic [2:0] LITE_HOLD_EDGES = 3'd4;

    logic core_n_sync;
    logic core_n_late;
    logic lite_n_sync;
    logic lite_n_late;
    logic lite_enable;
    logic [2:0] hold_count;
    logic lite_in_reset;
    logic live;

    // synchronizers
    mvp_sync2 u_sync_core (
        .clk(clk),
        .d(rst_n),
        .q(core_n_sync)
    );

    mvp_sync2 u_sync_lite (
        .clk(clk),
        .d(lite_rst_n),
        .q(lite_n_sync)
    );

    // domain resets, one cycle behind the handshake resets
    always_ff @(posedge clk) begin
        core_n_late <= core_n_sync;
        lite_n_late <= lite_n_sync;
    end

    assign core_rst = ~core_n_late;
    assign core_rst_early = ~core_n_sync;
    assign por_rst = ~core_n_late & ~lite_n_late;

    // divider
    always_ff @(posedge clk) begin
        if (por_rst) begin
            lite_enable <= 1'b0;
        end else begin
            lite_enable <= ~lite_enable;
        end
    end

    mvp_clock_gate u_lite_gate (
        .clk(clk),
        .en(lite_enable),
        .test_en(scan_en),
        .gclk(clk_lite)
    );

    assign lite_phase = lite_enable;

    // stretched Lite reset, counted in clk_lite edges
    always_ff @(posedge clk) begin
        if (!lite_n_late) begin
            hold_count <= 3'd0;
        end else if (lite_enable && hold_count != LITE_HOLD_EDGES) begin
            hold_count <= hold_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!lite_n_late) begin
            lite_in_reset <= 1'b1;
        end else begin
            lite_in_reset <= hold_count != LITE_HOLD_EDGES;
        end
    end

    assign lite_rst = lite_in_reset;
    assign lite_rst_early = lite_in_reset | ~lite_n_sync;

    // Gates the five Lite handshake outputs. Outside power-on it changes only at a clk
    // edge that is also a clk_lite edge, which the constraints' multicycle path from it
    // to those outputs relies on. At power-on clk_lite is stopped, so it falls at once.
    always_ff @(posedge clk) begin
        if (por_rst) begin
            live <= 1'b0;
        end else if (lite_enable) begin
            live <= lite_n_sync & !lite_in_reset;
        end
    end

    assign lite_live = live;

    a_live_at_lite_edge: assert property (@(posedge clk)
        (live !== $past(live) && !$isunknown($past(live)))
        |-> ($past(lite_enable) === 1'b1 || $past(por_rst) === 1'b1));

endmodule
