// Result FIFO and mc_ port register.
// SEND results enter a four-entry FIFO with their sequence number and leave through the
// mc_ output register. out_space counts the SENDs already issued but not yet written, so
// a SEND can issue only when its entry is certain to be free.
module mvp_output (
    input  logic clk,
    input  logic rst,
    input  logic rst_early,
    input  logic scan_en,

    // sequencer and list unit
    input  logic         start,
    input  logic         send_issue,
    input  logic         send_valid,
    input  logic [127:0] send_data,
    output logic         out_space,
    output logic [15:0]  result_count,

    // motion compensation
    output logic         mc_valid,
    input  logic         mc_ready,
    output logic [127:0] mc_data
);

    localparam int DEPTH = 4;

    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [1:0]  in_flight;
    logic [1:0]  in_flight_next;
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [7:0]  sequence_number;
    logic        space_q;
    logic        valid_q;
    logic [127:0] data_q;
    logic [15:0] sent;

    logic push;
    logic pop;
    logic load;
    logic moved;

    assign push = send_valid;
    assign moved = valid_q & mc_ready;
    assign load = ~valid_q | mc_ready;
    assign pop = load & (count != 3'd0);

    // FIFO pointers and SENDs in flight
    assign count_next = count + {2'd0, push} - {2'd0, pop};
    assign in_flight_next = in_flight + {1'b0, send_issue} - {1'b0, push};

    // A SEND issues and mc_ready arrives late in the cycle, so every outcome is ready
    // before them and they only select one.
    logic [3:0] held;
    logic [1:0][1:0] space_if;

    assign held = {1'b0, count} + {2'd0, in_flight};
    assign space_if[0] = {held < 4'(DEPTH + 1), held < 4'(DEPTH)};
    assign space_if[1] = {held < 4'(DEPTH), held + 4'd1 < 4'(DEPTH)};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            in_flight <= '0;
            write_ptr <= '0;
            read_ptr <= '0;
            space_q <= 1'b0;
        end else begin
            count <= count_next;
            in_flight <= in_flight_next;
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            space_q <= space_if[send_issue][pop];
        end
    end

    assign out_space = space_q;

    // sequence number, from 0 at each start
    always_ff @(posedge clk) begin
        if (rst || start) begin
            sequence_number <= '0;
        end else if (push) begin
            sequence_number <= sequence_number + 8'd1;
        end
    end

    // FIFO entries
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
            value <= {sequence_number, send_data[119:0]};
        end

        assign entry[i] = value;
    end

    // mc_ output register
    always_ff @(posedge clk) begin
        if (rst_early) begin
            valid_q <= 1'b0;
        end else if (load) begin
            valid_q <= count != 3'd0;
        end
    end

    logic data_clk;

    mvp_clock_gate u_data_gate (
        .clk(clk),
        .en(pop),
        .test_en(scan_en),
        .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_q <= entry[read_ptr];
    end

    assign mc_valid = valid_q;
    assign mc_data = data_q;

    // results sent since the last start
    always_ff @(posedge clk) begin
        if (rst || start) begin
            sent <= '0;
        end else if (moved) begin
            sent <= sent + 16'd1;
        end
    end

    assign result_count = sent;

endmodule
