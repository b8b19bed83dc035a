// Motion-compensation result sink, compared in order with the model
module mvp_result_sink
  import mvp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         mc_valid,
  output logic         mc_ready,
  input  logic [127:0] mc_data
);

  initial
    mc_ready = 1'b0;

  // Nothing is taken in the first cycles, before the power-on reset has reached the
  // output registers: a netlist starts from any state.
  always @(posedge clk) begin
    if (env != null && env.cycle <= 8) begin
      mc_ready <= 1'b0;
    end else if (env != null) begin
      if (mc_valid === 1'b1 && mc_ready) begin
        env.results_seen++;
        env.last_result_cycle = env.cycle;
        env.received.push_back(mc_data);
        if (env.model.results.size() == 0) begin
          env.fail($sformatf("result %h that the model does not send", mc_data));
        end else begin
          automatic logic [127:0] expected = env.model.results.pop_front();
          if (mc_data !== expected)
            env.fail($sformatf("result %0d: expected %h, seen %h", env.results_seen - 1, expected, mc_data));
          else if (env.verbose)
            $display("result %0d: %h", env.results_seen - 1, mc_data);
        end
      end

      if (env.ready_scripted)
        mc_ready <= env.ready_script.size() > 0 ? env.ready_script.pop_front() : 1'b1;
      else
        mc_ready <= env.rng.chance(env.ready_percent);
    end
  end

endmodule
