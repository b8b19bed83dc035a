// AXI4 subordinate memory with programmable delays and error beats
module mvp_axi_subordinate
  import mvp_model_pkg::*;
  import mvp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // Reset timing seen on the pins, and the cycle from which a core reset is in effect
  longint core_reset_from;
  int     core_reset_age;
  int     resets_seen;
  bit     power_on;
  int     power_on_edges;

  // Write side
  typedef struct {
    bit [31:0]  addr;
    bit         condemned;
    bit         compare;
    mvp_burst_t expected;
    int         beats;
    bit         error;
  } write_burst_t;

  write_burst_t writes [$];
  bit [31:0]    b_queue_resp [$];
  longint       b_queue_time [$];
  bit           aw_waiting;
  int           aw_episode_resets;
  bit           aw_episode_in_reset;
  bit           w_waiting;
  longint       w_offered;

  // Read side
  typedef struct {
    bit [31:0] addr;
    longint    due;
    int        beat;
  } read_burst_t;

  read_burst_t reads [$];
  bit          ar_waiting;
  int          ar_episode_resets;
  bit          ar_episode_in_reset;

  // Held values for the stability checks
  logic [31:0]  aw_held_addr;
  logic [31:0]  ar_held_addr;
  logic [127:0] w_held_data;
  logic [15:0]  w_held_strb;
  logic         w_held_last;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    core_reset_from = -1;
    core_reset_age = 0;
    resets_seen = 0;
    power_on = 1'b1;
    power_on_edges = 0;
    aw_waiting = 1'b0;
    ar_waiting = 1'b0;
    w_waiting = 1'b0;
  end

  function automatic void check_attributes(string channel, logic [31:0] addr, logic [7:0] len,
                                           logic [2:0] size, logic [1:0] burst, logic [3:0] cache,
                                           logic [2:0] prot);
    if (addr[7:0] !== 8'h00)
      env.fail($sformatf("%s address %h is not a multiple of 256", channel, addr));
    if (len !== 8'd15)
      env.fail($sformatf("%s LEN %h, expected 15", channel, len));
    if (size !== 3'b100)
      env.fail($sformatf("%s SIZE %b, expected 100", channel, size));
    if (burst !== 2'b01)
      env.fail($sformatf("%s BURST %b, expected INCR", channel, burst));
    if (cache !== 4'b0011)
      env.fail($sformatf("%s CACHE %b, expected 0011", channel, cache));
    if (prot !== 3'b000)
      env.fail($sformatf("%s PROT %b, expected 000", channel, prot));
  endfunction

  function automatic int pick_delay(int low, int high);
    return low >= high ? low : env.rng.range(low, high);
  endfunction

  always @(posedge clk) begin
    bit in_reset;

    if (env != null) begin
      // Reset bookkeeping. Counting from edge 1, the first that samples the pin low, the
      // synchronizer's output resets the handshake registers at edge 3 and the rest of the
      // domain takes the reset one register later, at edge 4 (interface.rst, Clocks and
      // resets). WSTRB comes from a register of the domain, so a W beat loaded up to edge 3,
      // and first offered up to edge 4, may still go out with its strobes; one first offered
      // from edge 5 on is owed with WSTRB 0.
      power_on = rst_n === 1'b0 && lite_rst_n === 1'b0;
      if (rst_n !== 1'b1) begin
        core_reset_age++;
        if (core_reset_age == 1) begin
          resets_seen++;
          core_reset_from = env.cycle + 4;
          foreach (writes[b])
            if (writes[b].beats < 16)
              writes[b].condemned = 1'b1;
        end
      end else begin
        core_reset_age = 0;
      end
      in_reset = core_reset_age >= 4;

      // Nothing on the channels is judged before the power-on reset has reached the
      // registers: a netlist starts from any state.
      if (power_on)
        power_on_edges++;
      if (power_on_edges >= 5 || env.cycle > 8) begin
        // Completions first, so that a new request in the same cycle sees them
        if (bvalid && bready === 1'b1) begin
          void'(b_queue_resp.pop_front());
          void'(b_queue_time.pop_front());
          void'(writes.pop_front());
        end
        if (rvalid && rready === 1'b1) begin
          reads[0].beat++;
          if (reads[0].beat == 16)
            void'(reads.pop_front());
        end

        // AW channel
        if (awvalid === 1'b1) begin
          if (!aw_waiting) begin
            aw_waiting = 1'b1;
            aw_held_addr = awaddr;
            aw_episode_resets = resets_seen;
            aw_episode_in_reset = core_reset_age > 0;
            if (in_reset)
              env.fail($sformatf("AWVALID raised during a core reset (address %h)", awaddr));
            if (!env.run_written)
              env.fail("AWVALID before any CTRL.run write");
          end else if (awaddr !== aw_held_addr) begin
            env.fail("AWADDR changed while AWVALID waited");
          end
          check_attributes("AW", awaddr, awlen, awsize, awburst, awcache, awprot);
          if (awready === 1'b1) begin
            write_burst_t burst;
            aw_waiting = 1'b0;
            if (writes.size() > 0)
              env.fail("a second write burst issued while one is outstanding");
            burst.addr = awaddr;
            burst.beats = 0;
            burst.error = 1'b0;
            burst.condemned = aw_episode_in_reset || aw_episode_resets != resets_seen || core_reset_age > 0;
            burst.compare = 1'b0;
            if (!burst.condemned) begin
              if (env.model.wr_log.size() == 0) begin
                env.fail($sformatf("write burst to %h that the model does not issue", awaddr));
              end else begin
                burst.expected = env.model.wr_log.pop_front();
                burst.compare = 1'b1;
                if (burst.expected.addr != awaddr)
                  env.fail($sformatf("write burst to %h, the model writes %h", awaddr, burst.expected.addr));
              end
            end
            writes.push_back(burst);
            env.write_bursts++;
          end
        end else if (aw_waiting && !power_on) begin
          env.fail("AWVALID fell before AWREADY");
          aw_waiting = 1'b0;
        end else begin
          aw_waiting = 1'b0;
        end

        // W channel
        if (wvalid === 1'b1) begin
          automatic int b = 0;
          while (b < writes.size() && writes[b].beats >= 16)
            b++;
          if (b >= writes.size())
            env.fail("W beat without an accepted AW burst that owes data");
          if (w_waiting && (wdata !== w_held_data || wstrb !== w_held_strb || wlast !== w_held_last))
            env.fail("W beat changed while WVALID waited");
          if (!w_waiting)
            w_offered = env.cycle;
          w_waiting = wready !== 1'b1;
          w_held_data = wdata;
          w_held_strb = wstrb;
          w_held_last = wlast;
          if (wready === 1'b1 && b < writes.size()) begin
            automatic int k = writes[b].beats;
            automatic bit [31:0] addr = writes[b].addr + 32'(16 * k);
            if ((wlast === 1'b1) != (k == 15))
              env.fail($sformatf("WLAST %b on beat %0d of the burst to %h", wlast, k, writes[b].addr));
            if (wstrb === 16'h0000) begin
              env.drained_beats++;
              if (!writes[b].condemned)
                env.fail($sformatf("WSTRB 0 on beat %0d to %h outside a core-reset drain", k, addr));
            end else if (wstrb !== 16'hffff) begin
              env.fail($sformatf("WSTRB %h is neither all ones nor zero", wstrb));
            end else if (writes[b].condemned && w_offered >= core_reset_from) begin
              // A beat already on offer when the reset took effect must stay as it was
              env.fail($sformatf("WSTRB not 0 on beat %0d to %h offered after the core reset", k, addr));
            end
            if (wstrb === 16'hffff && writes[b].compare && writes[b].expected.known[k]
                && wdata !== writes[b].expected.data[128*k +: 128])
              env.fail($sformatf("write beat %0d to %h: expected %h, seen %h", k, addr,
                                 writes[b].expected.data[128*k +: 128], wdata));
            if (env.mem.is_error(addr))
              writes[b].error = 1'b1;
            env.mem.write(addr, wdata, wstrb);
            writes[b].beats++;
            if (k == 15) begin
              b_queue_resp.push_back(writes[b].error ? 32'd2 : 32'd0);
              b_queue_time.push_back(env.cycle + longint'(pick_delay(env.b_delay_min, env.b_delay_max)));
            end
          end
        end else begin
          if (w_waiting && !power_on)
            env.fail("WVALID fell before WREADY");
          w_waiting = 1'b0;
        end

        // AR channel
        if (arvalid === 1'b1) begin
          if (!ar_waiting) begin
            ar_waiting = 1'b1;
            ar_held_addr = araddr;
            ar_episode_resets = resets_seen;
            ar_episode_in_reset = core_reset_age > 0;
            if (in_reset)
              env.fail($sformatf("ARVALID raised during a core reset (address %h)", araddr));
            if (!env.run_written)
              env.fail("ARVALID before any CTRL.run write");
          end else if (araddr !== ar_held_addr) begin
            env.fail("ARADDR changed while ARVALID waited");
          end
          check_attributes("AR", araddr, arlen, arsize, arburst, arcache, arprot);
          if (arready === 1'b1) begin
            read_burst_t burst;
            automatic bit condemned = ar_episode_in_reset || ar_episode_resets != resets_seen || core_reset_age > 0;
            ar_waiting = 1'b0;
            if (reads.size() > 0)
              env.fail("a second read burst issued while one is outstanding");
            if (!condemned) begin
              if (env.model.rd_log.size() == 0)
                env.fail($sformatf("read burst from %h that the model does not issue", araddr));
              else if (env.model.rd_log[0] != araddr)
                env.fail($sformatf("read burst from %h, the model reads %h", araddr, env.model.rd_log[0]));
              if (env.model.rd_log.size() > 0)
                void'(env.model.rd_log.pop_front());
            end
            burst.addr = araddr;
            burst.due = env.cycle + longint'(pick_delay(env.r_delay_min, env.r_delay_max));
            burst.beat = 0;
            reads.push_back(burst);
            env.read_bursts++;
          end
        end else if (ar_waiting && !power_on) begin
          env.fail("ARVALID fell before ARREADY");
          ar_waiting = 1'b0;
        end else begin
          ar_waiting = 1'b0;
        end

        // Responses for the next cycle
        if (!(bvalid && bready !== 1'b1)) begin
          if (b_queue_resp.size() > 0 && env.cycle >= b_queue_time[0]) begin
            bvalid <= 1'b1;
            bresp <= 2'(b_queue_resp[0]);
            if (b_queue_resp[0] != 0)
              env.error_responses++;
          end else begin
            bvalid <= 1'b0;
          end
        end
        if (!(rvalid && rready !== 1'b1)) begin
          if (reads.size() > 0 && env.cycle >= reads[0].due && !env.rng.chance(env.r_gap_percent)) begin
            automatic bit [31:0] addr = reads[0].addr + 32'(16 * reads[0].beat);
            rvalid <= 1'b1;
            rdata <= env.mem.read(addr);
            rresp <= env.mem.is_error(addr) ? 2'b10 : 2'b00;
            rlast <= reads[0].beat == 15;
            if (env.mem.is_error(addr))
              env.error_responses++;
          end else begin
            rvalid <= 1'b0;
            rlast <= 1'b0;
          end
        end
      end

      // Ready lines for the next cycle
      awready <= env.rng.chance(env.aw_ready_percent);
      wready <= env.rng.chance(env.w_ready_percent);
      arready <= env.rng.chance(env.ar_ready_percent);

      env.read_open = reads.size();
      env.write_open = writes.size();
    end
  end

endmodule
