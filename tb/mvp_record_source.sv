// Entropy-decoder record source with random gaps
module mvp_record_source
  import mvp_tb_pkg::*;
(
  input  logic        clk,
  output logic        ed_valid,
  input  logic        ed_ready,
  output logic [63:0] ed_data
);

  initial begin
    ed_valid = 1'b0;
    ed_data = '0;
  end

  always @(posedge clk) begin
    if (env != null) begin
      if (ed_valid && ed_ready === 1'b1) begin
        if (!env.first_beat_seen) begin
          env.first_beat_seen = 1'b1;
          env.first_beat_cycle = env.cycle;
        end
        env.beats_accepted++;
        void'(env.beats.pop_front());
      end

      if (env.source_flush) begin
        env.beats.delete();
        env.source_flush = 1'b0;
        ed_valid <= 1'b0;
      end else if (ed_valid && ed_ready !== 1'b1) begin
        // A beat on offer is held until it moves
      end else if (env.beats.size() > 0 && !env.rng.chance(env.gap_percent)) begin
        ed_valid <= 1'b1;
        ed_data <= env.beats[0];
      end else begin
        ed_valid <= 1'b0;
      end
    end
  end

endmodule
