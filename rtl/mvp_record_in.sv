// Record input: ed_ port register and a FIFO of four two-beat records.
// Every accepted beat is first captured in a port register, then a header waits for its
// payload and the pair is written into the FIFO. ed_ready reserves a FIFO entry when a
// header is accepted, so the payload beat that follows always fits.
module mvp_record_in (
    input  logic clk,
    input  logic rst,
    input  logic rst_early,
    input  logic scan_en,

    // entropy decoder
    input  logic        ed_valid,
    output logic        ed_ready,
    input  logic [63:0] ed_data,

    // sequencer
    output logic        rec_valid,
    output logic [63:0] rec_header,
    output logic [63:0] rec_payload,
    input  logic        rec_pop
);

    localparam int DEPTH = 4;

    logic        ready_q;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        expect_payload;
    logic        header_valid;
    logic [63:0] header_q;

    logic        accept;
    logic        push;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic        partial_next;
    logic        expect_payload_next;

    assign accept = ed_valid & ready_q;
    assign push = beat_valid & header_valid;

    // port register
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    logic beat_clk;

    mvp_clock_gate u_beat_gate (
        .clk(clk),
        .en(accept),
        .test_en(scan_en),
        .gclk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= ed_data;
    end

    // header waiting for its payload
    always_ff @(posedge clk) begin
        if (rst) begin
            header_valid <= 1'b0;
        end else if (beat_valid) begin
            header_valid <= ~header_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid && !header_valid) begin
            header_q <= beat_data;
        end
    end

    // beat parity at the port
    assign expect_payload_next = accept ? ~expect_payload : expect_payload;

    always_ff @(posedge clk) begin
        if (rst) begin
            expect_payload <= 1'b0;
        end else begin
            expect_payload <= expect_payload_next;
        end
    end

    // FIFO pointers
    assign count_next = count + {2'd0, push} - {2'd0, rec_pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            write_ptr <= '0;
            read_ptr <= '0;
        end else begin
            count <= count_next;
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (rec_pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
        end
    end

    // A record is partly received when a header sits in the port register or waits for
    // its payload, and a payload in the port register is still to be pushed. Both outcomes
    // of a beat arriving are worked out first because ed_valid comes late.
    logic [3:0] held;
    logic ready_if_beat;
    logic ready_if_none;

    assign partial_next = (header_valid & ~push) | (beat_valid & ~header_valid);
    assign held = {1'b0, count_next} + {3'd0, partial_next};
    assign ready_if_beat = ~expect_payload | (held + {3'd0, ~partial_next} < 4'(DEPTH));
    assign ready_if_none = expect_payload | (held < 4'(DEPTH));

    always_ff @(posedge clk) begin
        if (rst_early) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= accept ? ready_if_beat : ready_if_none;
        end
    end

    assign ed_ready = ready_q;

    // FIFO entries, one clock gate each
    logic [DEPTH-1:0][127:0] entry;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        mvp_clock_gate u_gate (
            .clk(clk),
            .en(push && write_ptr == 2'(i)),
            .test_en(scan_en),
            .gclk(entry_clk)
        );

        logic [127:0] value;

        always_ff @(posedge entry_clk) begin
            value <= {header_q, beat_data};
        end

        assign entry[i] = value;
    end

    assign rec_valid = count != 3'd0;
    assign rec_header = entry[read_ptr][127:64];
    assign rec_payload = entry[read_ptr][63:0];

endmodule
