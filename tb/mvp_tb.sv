`timescale 1ns/1ps

// Self-checking top-level testbench of the motion vector predictor
module mvp_tb;
  import mvp_model_pkg::*;
  import mvp_tb_pkg::*;
  import mvp_tb_programs::*;

`include "mvp_programs.svh"

  localparam int LANES = 8;

  localparam bit [13:0] R_CTRL = 14'h000;
  localparam bit [13:0] R_STATUS = 14'h004;
  localparam bit [13:0] R_START_PC = 14'h008;
  localparam bit [13:0] R_CONFIG = 14'h00C;
  localparam bit [13:0] R_PIC_WIDTH = 14'h010;
  localparam bit [13:0] R_COL_BASE = 14'h014;
  localparam bit [13:0] R_WB_BASE = 14'h018;
  localparam bit [13:0] R_ROW_BASE = 14'h01C;
  localparam bit [13:0] R_DIST = 14'h040;
  localparam bit [13:0] R_UCODE = 14'h2000;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Clock and resets, both resets low from time 0
  real    period_ns;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   lite_rst_n = 1'b0;
  string  test_name;
  int     seed;
  longint watchdog_cycles = 100000;

  // Ports of the block
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         lite_phase;
  logic         ed_valid;
  logic         ed_ready;
  logic [63:0]  ed_data;
  logic         mc_valid;
  logic         mc_ready;
  logic [127:0] mc_data;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [13:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [13:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  mvp_top dut (.*);

  mvp_axi_subordinate u_memory (
    .clk, .rst_n, .lite_rst_n,
    .awvalid(m_axi_awvalid), .awready(m_axi_awready), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen),
    .awsize(m_axi_awsize), .awburst(m_axi_awburst), .awcache(m_axi_awcache), .awprot(m_axi_awprot),
    .wvalid(m_axi_wvalid), .wready(m_axi_wready), .wdata(m_axi_wdata), .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast), .bvalid(m_axi_bvalid), .bready(m_axi_bready), .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid), .arready(m_axi_arready), .araddr(m_axi_araddr), .arlen(m_axi_arlen),
    .arsize(m_axi_arsize), .arburst(m_axi_arburst), .arcache(m_axi_arcache), .arprot(m_axi_arprot),
    .rvalid(m_axi_rvalid), .rready(m_axi_rready), .rdata(m_axi_rdata), .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  mvp_lite_manager u_lite (
    .clk, .lite_phase, .lite_rst_n,
    .awvalid(s_axil_awvalid), .awready(s_axil_awready), .awaddr(s_axil_awaddr), .awprot(s_axil_awprot),
    .wvalid(s_axil_wvalid), .wready(s_axil_wready), .wdata(s_axil_wdata), .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid), .bready(s_axil_bready), .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid), .arready(s_axil_arready), .araddr(s_axil_araddr), .arprot(s_axil_arprot),
    .rvalid(s_axil_rvalid), .rready(s_axil_rready), .rdata(s_axil_rdata), .rresp(s_axil_rresp)
  );

  mvp_record_source u_source (.clk, .ed_valid, .ed_ready, .ed_data);

  mvp_result_sink u_sink (.clk, .mc_valid, .mc_ready, .mc_data);

  mvp_port_checks u_checks (.*);

  // Clock from the period given on the command line
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle count and watchdog
  always @(negedge clk) begin
    if (env != null) begin
      env.cycle++;
      if (env.cycle > watchdog_cycles) begin
        env.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Port values as each edge samples them, for the tasks below
  logic ed_valid_sampled;
  logic ed_ready_sampled;
  logic mc_valid_sampled;
  logic mc_ready_sampled;
  logic lite_arvalid_sampled;
  logic lite_arready_sampled;
  event sampled;

  always @(posedge clk) begin
    ed_valid_sampled = ed_valid;
    ed_ready_sampled = ed_ready;
    mc_valid_sampled = mc_valid;
    mc_ready_sampled = mc_ready;
    lite_arvalid_sampled = s_axil_arvalid;
    lite_arready_sampled = s_axil_arready;
    -> sampled;
  end

  // Activity counters for the back-pressure and reset cases
  int mc_stall_cycles = 0;
  int ed_stall_cycles = 0;
  int r_beats = 0;
  int w_beats = 0;

  always @(posedge clk) begin
    if (mc_valid === 1'b1 && mc_ready === 1'b0)
      mc_stall_cycles++;
    if (ed_valid === 1'b1 && ed_ready === 1'b0 && rst_n === 1'b1)
      ed_stall_cycles++;
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1)
      r_beats++;
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1)
      w_beats++;
  end

  // Configuration as written over AXI4-Lite
  int         cfg_log2;
  int         cfg_nref_m1;
  int         cfg_width;
  bit [31:0]  cfg_col_base;
  bit [31:0]  cfg_wb_base;
  bit [31:0]  cfg_row_base;
  logic [7:0] cfg_dist [32];

  // Cases
  string case_name;
  int    case_errors = 0;

  task automatic case_begin(string name);
    case_name = name;
    case_errors = env.errors + env.model.model_errors;
  endtask

  task automatic case_end();
    if (env.errors + env.model.model_errors == case_errors)
      $display("CASE %s PASS", case_name);
    else
      $display("CASE %s FAIL", case_name);
  endtask

  // Memory contents go into the bench's memory and the model's copy alike
  function automatic void put_beat(bit [31:0] addr, bit [127:0] data);
    env.mem.write(addr, data, 16'hffff);
    env.model.mem.write(addr, data, 16'hffff);
  endfunction

  function automatic void put_error(bit [31:0] addr);
    env.mem.set_error(addr);
    env.model.mem.set_error(addr);
  endfunction

  // AXI4-Lite accesses
  task automatic lite_write(input bit [13:0] addr, input bit [31:0] data,
                            input bit [1:0] expected = OKAY, input bit now = 1'b0);
    bit [1:0] resp;
    bit       done;
    u_lite.write(addr, data, resp, done, now);
    if (!done)
      env.fail($sformatf("Lite write of %h to %h was lost", data, addr));
    else if (resp !== expected)
      env.fail($sformatf("Lite write to %h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic lite_read(input bit [13:0] addr, output bit [31:0] data,
                           input bit [1:0] expected = OKAY, input bit now = 1'b0);
    bit [1:0] resp;
    bit       done;
    u_lite.read(addr, data, resp, done, now);
    if (!done)
      env.fail($sformatf("Lite read of %h was lost", addr));
    else if (resp !== expected)
      env.fail($sformatf("Lite read of %h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic lite_expect(input bit [13:0] addr, input bit [31:0] value,
                             input bit [1:0] expected = OKAY, input string what = "");
    bit [31:0] data;
    lite_read(addr, data, expected);
    if (data !== value)
      env.fail($sformatf("%s read of %h: expected %h, seen %h", what, addr, value, data));
  endtask

  task automatic lite_expect_masked(input bit [13:0] addr, input bit [31:0] value, input bit [31:0] mask,
                                    input string what = "");
    bit [31:0] data;
    lite_read(addr, data, OKAY);
    if ((data & mask) !== (value & mask))
      env.fail($sformatf("%s read of %h: expected %h under mask %h, seen %h", what, addr, value, mask, data));
  endtask

  function automatic bit [31:0] config_word();
    return {24'd0, 4'(cfg_nref_m1), 1'b0, 3'(cfg_log2)};
  endfunction

  function automatic bit [31:0] expected_status();
    return {env.model.result_count, 9'd0, 1'b0, env.model.bank_conflict, env.model.axi_wr_err,
            env.model.axi_rd_err, env.model.word_error, env.model.halted, env.model.running};
  endfunction

  // The programs from ucode/ keep every gather free of bank conflicts (O5)
  bit ucode_program = 1'b0;

  task automatic check_status(string what);
    if (ucode_program && env.model.bank_conflict)
      env.fail($sformatf("a bank conflict in a gather of the program at %0d", env.model.start_pc));
    lite_expect(R_STATUS, expected_status(), OKAY, {"STATUS ", what});
  endtask

  task automatic configure();
    lite_write(R_CONFIG, config_word());
    lite_write(R_PIC_WIDTH, 32'(cfg_width));
    lite_write(R_COL_BASE, cfg_col_base);
    lite_write(R_WB_BASE, cfg_wb_base);
    lite_write(R_ROW_BASE, cfg_row_base);
    for (int k = 0; k < 8; k++)
      lite_write(R_DIST + 14'(4*k), {cfg_dist[4*k + 3], cfg_dist[4*k + 2], cfg_dist[4*k + 1], cfg_dist[4*k]});
  endtask

  task automatic start_core(int pc, bit now = 1'b0);
    lite_write(R_START_PC, 32'(pc), OKAY, now);
    lite_write(R_CTRL, 32'd1);
    env.model.start(9'(pc), config_word(), 32'(cfg_width), cfg_col_base, cfg_wb_base, cfg_row_base, cfg_dist);
    env.model.run();
    ucode_program = 1'b0;
  endtask

  task automatic start_ucode(int pc);
    start_core(pc);
    ucode_program = 1'b1;
  endtask

  task automatic stop_core();
    bit [31:0] status;
    lite_write(R_CTRL, 32'd0);
    env.model.request_stop();
    env.model.run();
    for (int i = 0; i < 40; i++) begin
      lite_read(R_STATUS, status);
      if (status[0] == 1'b0)
        break;
    end
    if (status[0] !== 1'b0)
      env.fail("the sequencer did not stop at its RECV after CTRL.run was cleared");
  endtask

  task automatic feed(tb_record_t records [$]);
    env.push_records(records);
  endtask

  // Wait until every record is taken, every result and burst seen, and the ports are quiet
  task automatic wait_quiet(int limit = 50000);
    int     quiet = 0;
    longint start = env.cycle;
    while (quiet < 40) begin
      @(sampled);
      if (env.beats.size() == 0 && env.model.results.size() == 0 && env.model.wr_log.size() == 0
          && env.model.rd_log.size() == 0 && env.read_open == 0 && env.write_open == 0
          && mc_valid !== 1'b1 && m_axi_arvalid !== 1'b1 && m_axi_awvalid !== 1'b1 && m_axi_wvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (env.cycle - start > longint'(limit)) begin
        env.fail($sformatf("timeout after %0d cycles: %0d beats unsent, %0d results and %0d+%0d bursts outstanding",
                           limit, env.beats.size(), env.model.results.size(), env.model.rd_log.size(),
                           env.model.wr_log.size()));
        break;
      end
    end
  endtask

  task automatic check_memory(string what);
    int differences = env.mem.compare(env.model.mem, what);
    if (differences > 0)
      env.fail($sformatf("%0d memory beats differ from the model after %s", differences, what));
  endtask

  // Microcode load, four pieces per word
  task automatic load_words(int base, bit [127:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      int w = (base + i) % 512;
      for (int piece = 0; piece < 4; piece++)
        lite_write(R_UCODE + 14'(16*w + 4*piece), words[i][32*piece +: 32]);
      env.model.write_ucode(w, words[i]);
    end
  endtask

  task automatic load_program(tb_program program_words);
    load_words(program_words.base, program_words.words);
  endtask

  task automatic load_image();
    bit [127:0] image [512];
    bit [127:0] words [$];
    int         last = -1;
    int         fd;
    fd = $fopen("ucode/mvp_programs.hex", "r");
    if (fd == 0) begin
      env.fail("ucode/mvp_programs.hex cannot be read");
      return;
    end
    $fclose(fd);
    foreach (image[w])
      image[w] = '0;
    $readmemh("ucode/mvp_programs.hex", image);
    foreach (image[w])
      if (image[w] != '0)
        last = w;
    for (int w = 0; w <= last; w++)
      words.push_back(image[w]);
    load_words(0, words);
  endtask

  // Power-on: both resets held from time 0, released in one cycle
  task automatic power_up(int hold = 12);
    repeat (hold) @(sampled);
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    lite_expect(R_STATUS, 32'd0, OKAY, "STATUS after power-on");
  endtask

  // Stimulus helpers
  function automatic int signed_range(int magnitude);
    return env.rng.range(-magnitude, magnitude);
  endfunction

  function automatic lane_t random_col_unit(int avail_percent, int mv_range, int lt_percent = 0);
    lane_t l;
    bit [1:0] lists;
    if (!env.rng.chance(avail_percent)) begin
      l = {env.rng.next(), env.rng.next(), env.rng.next()};
      l[78] = 1'b0;
      return l;
    end
    lists = 2'(env.rng.range(1, 3));
    l = make_lane(signed_range(mv_range), signed_range(mv_range), signed_range(mv_range),
                  signed_range(mv_range), lists[0], lists[1], env.rng.range(0, cfg_nref_m1),
                  env.rng.range(0, cfg_nref_m1), env.rng.chance(5) ? 0 : signed_range(24),
                  env.rng.chance(5) ? 0 : signed_range(24), env.rng.chance(lt_percent),
                  env.rng.chance(lt_percent));
    l[77] = env.rng.chance(10);
    return l;
  endfunction

  task automatic fill_col_block(int index, int avail_percent, int mv_range);
    for (int k = 0; k < 256; k++)
      put_beat(cfg_col_base + 32'(4096*index + 16*k),
               {env.rng.next(), random_col_unit(avail_percent, mv_range)});
  endtask

  task automatic put_col_entry(int index, int entry, lane_t unit);
    put_beat(cfg_col_base + 32'(4096*index + 16*entry), {32'h0, unit});
  endtask

  task automatic clear_row_slot(int index);
    for (int k = 0; k < 32; k++)
      put_beat(cfg_row_base + 32'(512*index + 16*k), '0);
  endtask

  function automatic void random_distances();
    for (int k = 0; k < 32; k++) begin
      int value = signed_range(32);
      cfg_dist[k] = 8'(value == 0 ? 3 : value);
    end
  endfunction

  // Square PUs of a quadtree, in decoding order
  function automatic void quadtree(int x, int y, int size, int min_size, int split_percent,
                                   ref int xs [$], ref int ys [$], ref int sizes [$]);
    // Depth first with a stack of its own, in the same order as the recursion would take,
    // because Verilator's split C++ output cannot hold a recursive function.
    int stack_x [$];
    int stack_y [$];
    int stack_size [$];
    stack_x.push_back(x);
    stack_y.push_back(y);
    stack_size.push_back(size);
    while (stack_size.size() > 0) begin
      int bx = stack_x.pop_back();
      int by = stack_y.pop_back();
      int bsize = stack_size.pop_back();
      if (bsize > min_size && (bsize > 8 || env.rng.chance(split_percent))) begin
        int half = bsize / 2;
        stack_x.push_back(bx + half);
        stack_y.push_back(by + half);
        stack_size.push_back(half);
        stack_x.push_back(bx);
        stack_y.push_back(by + half);
        stack_size.push_back(half);
        stack_x.push_back(bx + half);
        stack_y.push_back(by);
        stack_size.push_back(half);
        stack_x.push_back(bx);
        stack_y.push_back(by);
        stack_size.push_back(half);
      end else begin
        xs.push_back(bx);
        ys.push_back(by);
        sizes.push_back(bsize);
      end
    end
  endfunction

  function automatic tb_record_t random_pu(int x, int y, int w, int h, int merge_percent, int intra_percent,
                                          int big_mvd_percent, bit both_lists = 1'b0, bit zero_mvp = 1'b0);
    bit [1:0] lists = both_lists ? 2'b11 : 2'(env.rng.range(1, 3));
    int       range = env.rng.chance(big_mvd_percent) ? 32767 : 64;
    return make_record(pu_header(x, y, w - 1, h - 1, env.rng.chance(merge_percent), env.rng.range(0, 7),
                                 zero_mvp ? 1'b0 : env.rng.chance(50), zero_mvp ? 1'b0 : env.rng.chance(50),
                                 lists[0], lists[1], env.rng.range(0, cfg_nref_m1),
                                 env.rng.range(0, cfg_nref_m1), env.rng.chance(intra_percent)),
                       mvd_payload(signed_range(range), signed_range(range), signed_range(range),
                                   signed_range(range)));
  endfunction

  // Records of one CTU of random square PUs
  function automatic void random_ctu_pus(ref tb_record_t records [$], input int min_size, input int split_percent,
                                         input int merge_percent, input int intra_percent,
                                         input bit both_lists = 1'b0, input bit zero_mvp = 1'b0);
    int xs [$];
    int ys [$];
    int sizes [$];
    quadtree(0, 0, 1 << cfg_log2, min_size, split_percent, xs, ys, sizes);
    foreach (xs[i])
      records.push_back(random_pu(xs[i], ys[i], sizes[i], sizes[i], merge_percent, intra_percent, 3,
                                  both_lists, zero_mvp));
  endfunction

  // A PU record whose MVDs make the program's AMVP result exactly the MVs asked for
  function automatic tb_record_t exact_pu(int x, int y, int w, int h, int mv0_x, int mv0_y, int ref0,
                                          bit use0 = 1'b1, bit use1 = 1'b0, int mv1_x = 0, int mv1_y = 0,
                                          int ref1 = 0);
    tb_record_t record = make_record(pu_header(x, y, w - 1, h - 1, 1'b0, 0, 1'b0, 1'b0, use0, use1, ref0, ref1),
                                     mvd_payload(0, 0, 0, 0));
    mvp_model probe = env.model.clone();
    bit [127:0] predicted;
    probe.push_record(record.header, record.payload);
    probe.run();
    if (probe.results.size() == 0) begin
      env.fail("the program sent no result for a probe PU");
      return record;
    end
    predicted = probe.results[probe.results.size() - 1];
    record.payload = mvd_payload(mv0_x - int'($signed(predicted[15:0])), mv0_y - int'($signed(predicted[31:16])),
                                 mv1_x - int'($signed(predicted[47:32])), mv1_y - int'($signed(predicted[63:48])));
    return record;
  endfunction

  // Fields of a received result
  function automatic int result_mv(int index, int list, int comp);
    if (index >= env.received.size())
      return -99999;
    return int'($signed(env.received[index][32*list + 16*comp +: 16]));
  endfunction

  task automatic expect_mv(int index, int list, int mv_x, int mv_y, string what);
    if (index >= env.received.size())
      env.fail($sformatf("%s: result %0d was never received", what, index));
    else if (result_mv(index, list, 0) != mv_x || result_mv(index, list, 1) != mv_y)
      env.fail($sformatf("%s: result %0d list %0d is (%0d, %0d), expected (%0d, %0d)", what, index, list,
                         result_mv(index, list, 0), result_mv(index, list, 1), mv_x, mv_y));
  endtask

  task automatic finish_bench();
    if (env.model.model_errors > 0)
      env.fail($sformatf("%0d faults in the stimulus or program found by the model", env.model.model_errors));
    $display("%0d record beats, %0d results, %0d read and %0d write bursts, %0d error responses, %0d cycles",
             env.beats_accepted, env.results_seen, env.read_bursts, env.write_bursts, env.error_responses, env.cycle);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

`include "mvp_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(seed);
    env.model = new(LANES, env.mem.copy());
    env.model.trace = $test$plusargs("trace_model");
    env.verbose = $test$plusargs("verbose");
    cfg_log2 = 4;
    cfg_nref_m1 = 3;
    cfg_width = 64;
    cfg_col_base = 32'h4000_0000;
    cfg_wb_base = 32'h5000_0000;
    cfg_row_base = 32'h6000_0000;
    random_distances();
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      // The sign-off bench allows twelve runs, so the per-program figures ride on the
      // workload and the z-order cases on the neighbour run, each after a second power-on
      // reset.
      "workload": begin
        test_workload();
        rst_n <= 1'b0;
        lite_rst_n <= 1'b0;
        test_programs();
      end
      "programs": test_programs();
      "backpressure": test_backpressure();
      "power_on": test_power_on();
      "program_load": test_program_load();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "axi_drain": test_axi_drain();
      "hazards": test_hazards();
      "neighbours": begin
        test_neighbours();
        rst_n <= 1'b0;
        lite_rst_n <= 1'b0;
        test_zorder();
      end
      "av1": test_av1();
      "avc": test_avc();
      "random": test_random();
      "zorder": test_zorder();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
