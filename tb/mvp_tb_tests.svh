// Runs of the testbench, one task per +test name

  // HEVC CTU rows: a priming fill, then CTUs that swap, fill and write back the CTU before
  function automatic void hevc_rows(ref tb_record_t records [$], input int first_row, input int rows,
                                    input int first_fill, input int first_wb, input bit uniform,
                                    input int merge_percent, input int intra_percent);
    int ctus = cfg_width >> cfg_log2;
    int size = 1 << cfg_log2;
    int fill = first_fill;
    int wb = first_wb;
    if (first_row == 0) begin
      records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, fill, 0)));
      fill++;
    end
    for (int row = first_row; row < first_row + rows; row++)
      for (int c = 0; c < ctus; c++) begin
        bit flush = !(row == 0 && c == 0);
        // The collocated halves swap, and the next window's fill starts, once per window of
        // 512 pixels (128 units), as a decoder runs the ping-pong.
        bit window = (c * size) % 128 == 0;
        records.push_back(make_record(ctu_header(c * size, row, window, window, flush),
                                      ctu_payload(0, fill, flush ? wb : 0)));
        if (window)
          fill++;
        if (flush)
          wb++;
        if (uniform) begin
          for (int i = 0; i < size * size / 4; i++) begin
            int x = 0;
            int y = 0;
            for (int b = 0; b < 5; b++) begin
              x |= ((i >> (2*b)) & 1) << b;
              y |= ((i >> (2*b + 1)) & 1) << b;
            end
            records.push_back(random_pu(2*x, 2*y, 2, 2, merge_percent, intra_percent, 3));
          end
        end else begin
          random_ctu_pus(records, 2, 60, merge_percent, intra_percent);
        end
      end
  endfunction

  // Sustained HEVC workload: 64x64 CTUs of 8x8 PUs
  task automatic test_workload();
    tb_record_t records [$];
    int         pus = 0;
    longint     cycles;
    watchdog_cycles = 200000;
    cfg_log2 = 4;
    cfg_width = 64;
    power_up();
    load_image();
    configure();
    for (int b = 0; b < 12; b++)
      fill_col_block(b, 85, 256);
    env.r_delay_min = 4;
    env.r_delay_max = 12;
    env.b_delay_min = 4;
    env.b_delay_max = 12;
    start_ucode(int'(UC_HEVC));

    case_begin("workload_first_row");
    hevc_rows(records, 0, 1, 0, 0, 1'b1, 50, 4);
    feed(records);
    wait_quiet();
    case_end();

    // The throughput target counts PUs that build 8-candidate lists: merge PUs, with a few
    // intra PUs among them. AMVP PUs build 2-candidate lists, and a mixed row is measured
    // after it for information.
    case_begin("workload_second_row");
    records.delete();
    env.first_beat_seen = 1'b0;
    hevc_rows(records, 1, 1, 5, 3, 1'b1, 100, 4);
    foreach (records[i])
      if (records[i].header[63:60] == 4'd1)
        pus++;
    feed(records);
    wait_quiet();
    cycles = env.last_result_cycle - env.first_beat_cycle + 1;
    $display("%0d PUs in %0d cycles", pus, cycles);
    $display("FIGURE cycles_per_pu %0.2f", real'(cycles) / real'(pus));
    $display("FIGURE lanes %0d", LANES);
    case_end();

    case_begin("workload_mixed_row");
    records.delete();
    pus = 0;
    env.first_beat_seen = 1'b0;
    hevc_rows(records, 2, 1, 6, 7, 1'b1, 50, 4);
    foreach (records[i])
      if (records[i].header[63:60] == 4'd1)
        pus++;
    feed(records);
    wait_quiet();
    cycles = env.last_result_cycle - env.first_beat_cycle + 1;
    $display("%0d PUs in %0d cycles", pus, cycles);
    $display("FIGURE mixed_cycles_per_pu %0.2f", real'(cycles) / real'(pus));
    case_end();

    case_begin("O5_no_bank_conflict");
    records.delete();
    records.push_back(make_record(ctu_header(0, 3, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 11)));
    records.push_back(end_record());
    feed(records);
    wait_quiet();
    if (env.model.bank_conflict)
      env.fail("the model saw a bank conflict in the workload");
    check_status("after the workload");
    check_memory("the workload");
    case_end();
    stop_core();
    check_status("after stopping");
  endtask

  // Record rules that random PUs do not keep: an intra PU is never a merge PU, and the AVC
  // programs take mvp0 = mvp1 = 0
  function automatic void conform_pus(ref tb_record_t records [$], input bit zero_mvp);
    foreach (records[i])
      if (records[i].header[63:60] == 4'd1) begin
        if (records[i].header[23])
          records[i].header[39] = 1'b0;
        if (zero_mvp)
          records[i].header[35:34] = 2'b00;
      end
  endfunction

  // AV1 superblock rows of 8x8 blocks. A CTU record names one slot for both ROWSAVE and ROWLOAD,
  // so each superblock saves its outer rows to the slot of its column in an End record, and the
  // superblock below loads them from there.
  function automatic void av1_rows(ref tb_record_t records [$], input int first_row, input int rows,
                                   input int merge_percent, input int intra_percent);
    int ctus = cfg_width >> cfg_log2;
    for (int row = first_row; row < first_row + rows; row++)
      for (int c = 0; c < ctus; c++) begin
        records.push_back(make_record(ctu_header(c << cfg_log2, row, 1'b0, 1'b0, 1'b0, row > 0),
                                      ctu_payload(c)));
        random_ctu_pus(records, 2, 100, merge_percent, intra_percent, 1'b0, 1'b1);
        records.push_back(end_record_saving(1'b1, 1'b1, c, ctus*row + c));
      end
  endfunction

  // Sustained traffic for each program: a priming row, then measured rows of 8x8 PUs with records
  // always offered and results always taken. The cycles are counted as in the workload, from the
  // first record beat taken to the last result, over every PU record, intra ones included.
  task automatic test_programs();
    tb_record_t records [$];
    string      names [5] = '{"hevc_merge", "hevc_amvp", "avc_spatial", "avc_temporal", "av1"};
    int         entries [5] = '{int'(UC_HEVC), int'(UC_HEVC), int'(UC_AVC_SPATIAL), int'(UC_AVC_TEMPORAL),
                                int'(UC_AV1)};
    // AVC direct PUs are merge PUs, and AV1 mixes NEARESTMV and NEARMV with NEWMV
    int         merge_percents [5] = '{100, 0, 0, 100, 50};
    watchdog_cycles = 400000;
    cfg_width = 64;
    power_up();
    load_image();
    for (int b = 0; b < 12; b++)
      fill_col_block(b, 85, 256);
    env.r_delay_min = 4;
    env.r_delay_max = 12;
    env.b_delay_min = 4;
    env.b_delay_max = 12;

    for (int p = 0; p < 5; p++) begin
      bit     avc = p == 2 || p == 3;
      bit     av1 = p == 4;
      // A row of 16 macroblocks holds 64 PUs, so AVC takes four rows to reach 256
      int     rows = avc ? 4 : 1;
      int     ctus;
      int     pus = 0;
      longint cycles;
      case_begin({"programs_", names[p]});
      cfg_log2 = avc ? 2 : 4;
      configure();
      ctus = cfg_width >> cfg_log2;
      start_ucode(entries[p]);

      // Priming row
      records.delete();
      if (av1)
        av1_rows(records, 0, 1, merge_percents[p], 4);
      else
        hevc_rows(records, 0, 1, 0, 0, 1'b1, merge_percents[p], 4);
      conform_pus(records, avc);
      feed(records);
      wait_quiet();

      // Measured rows
      records.delete();
      env.first_beat_seen = 1'b0;
      if (av1)
        av1_rows(records, 1, rows, merge_percents[p], 4);
      else
        hevc_rows(records, 1, rows, 2, ctus - 1, 1'b1, merge_percents[p], 4);
      conform_pus(records, avc);
      foreach (records[i])
        if (records[i].header[63:60] == 4'd1)
          pus++;
      feed(records);
      wait_quiet();
      cycles = env.last_result_cycle - env.first_beat_cycle + 1;
      $display("%s: %0d PUs in %0d cycles", names[p], pus, cycles);
      $display("FIGURE cycles_per_pu_%s %0.2f", names[p], real'(cycles) / real'(pus));

      // Write-back of the last CTU
      if (!av1)
        feed_one(end_record_saving(1'b1, 1'b0, 0, ctus*(rows + 1) - 1));
      wait_quiet();
      check_status({"after ", names[p]});
      check_memory(names[p]);
      case_end();
      stop_core();
    end
    check_status("after stopping");
  endtask

  // Results held back by mc_ready, records backed up behind a full FIFO
  task automatic test_backpressure();
    tb_record_t records [$];
    watchdog_cycles = 250000;
    cfg_log2 = 4;
    cfg_width = 48;
    power_up();
    load_image();
    configure();
    for (int b = 0; b < 10; b++)
      fill_col_block(b, 70, 2000);
    env.gap_percent = 25;
    env.ar_ready_percent = 60;
    env.aw_ready_percent = 60;
    env.w_ready_percent = 70;
    env.r_gap_percent = 20;
    env.r_delay_min = 3;
    env.r_delay_max = 40;
    env.b_delay_min = 3;
    env.b_delay_max = 40;
    env.ready_scripted = 1'b1;
    for (int burst = 0; burst < 40; burst++) begin
      int low = env.rng.range(20, 160);
      for (int i = 0; i < low; i++)
        env.ready_script.push_back(1'b0);
      for (int i = 0; i < 120; i++)
        env.ready_script.push_back(env.rng.chance(35));
    end
    start_ucode(int'(UC_HEVC));

    case_begin("backpressure_results_and_records");
    hevc_rows(records, 0, 2, 0, 0, 1'b0, 40, 5);
    records.push_back(end_record());
    feed(records);
    wait_quiet(150000);
    $display("mc_valid held %0d cycles, ed_valid held %0d cycles", mc_stall_cycles, ed_stall_cycles);
    if (mc_stall_cycles < 100)
      env.fail("mc_ready back-pressure never held a result");
    if (ed_stall_cycles < 100)
      env.fail("the record FIFO never filled behind a stalled SEND");
    check_status("after back-pressure");
    check_memory("back-pressure");
    case_end();
    stop_core();
  endtask

  // Power-on with both resets, first Lite read in the first cycle after release
  task automatic test_power_on();
    bit [31:0]  data;
    bit [1:0]   resp;
    bit         done;
    tb_record_t records [$];
    tb_program  program_words = neighbour(40);
    watchdog_cycles = 40000;

    case_begin("L2_lite_outputs_low_in_power_on_reset");
    repeat (20) @(sampled);
    case_end();

    case_begin("L6_release_and_first_cycle_read");
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    u_lite.read(R_STATUS, data, resp, done, 1'b1);
    if (!done || resp !== OKAY || data !== 32'd0)
      env.fail($sformatf("first STATUS read after power-on: done %b resp %b data %h", done, resp, data));
    $display("first Lite read after release answered after %0d clk_lite edges", u_lite.last_wait);
    case_end();

    case_begin("L6_nothing_before_run");
    records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 1, 1), mvd_payload(5, -5)));
    feed(records);
    repeat (300) @(sampled);
    if (env.results_seen != 0)
      env.fail("a result left the block before any CTRL.run write");
    case_end();

    case_begin("power_on_then_run");
    load_program(program_words);
    configure();
    start_core(40);
    records.delete();
    records.push_back(make_record(pu_header(2, 0, 1, 1), mvd_payload(7, 9)));
    records.push_back(make_record(pu_header(0, 2, 1, 1), mvd_payload(-3, 4)));
    feed(records);
    wait_quiet();
    expect_mv(1, 0, 5, -5, "first PU");
    expect_mv(5, 0, -3, 4, "third PU");
    check_status("after power-on run");
    case_end();
    stop_core();
  endtask

  // Register map, microcode load and read-back, write while running (L5), core reset in a load (L7)
  task automatic test_program_load();
    bit [31:0]  data;
    bit [1:0]   resp;
    bit         done;
    bit [127:0] word;
    bit [127:0] words [$];
    tb_program  loop = new(300);
    longint     released;
    longint     completed;
    watchdog_cycles = 60000;
    power_up();

    case_begin("register_map");
    lite_expect(R_CTRL, 32'd0, OKAY, "CTRL reset value");
    for (int k = 0; k < 3; k++) begin
      bit [31:0] values [15];
      values[0] = 32'(env.rng.range(0, 511));
      values[1] = env.rng.next() & 32'h000000F7;
      values[2] = 32'(env.rng.range(1, 1024));
      values[3] = env.rng.next() & 32'hFFFFFF00;
      values[4] = env.rng.next() & 32'hFFFFFF00;
      values[5] = env.rng.next() & 32'hFFFFFF00;
      for (int d = 0; d < 8; d++)
        values[6 + d] = env.rng.next();
      for (int r = 0; r < 6; r++)
        lite_write(R_START_PC + 14'(4*r), values[r]);
      for (int d = 0; d < 8; d++)
        lite_write(R_DIST + 14'(4*d), values[6 + d]);
      for (int r = 0; r < 6; r++)
        lite_expect(R_START_PC + 14'(4*r), values[r], OKAY, "register read-back");
      for (int d = 0; d < 8; d++)
        lite_expect(R_DIST + 14'(4*d), values[6 + d], OKAY, "DIST read-back");
    end
    lite_write(R_STATUS, 32'hFFFFFFFF, SLVERR);
    lite_expect(R_STATUS, 32'd0, OKAY, "STATUS after a write to it");
    lite_expect(14'h020, 32'd0, SLVERR, "unmapped");
    lite_expect(14'h03C, 32'd0, SLVERR, "unmapped");
    lite_expect(14'h060, 32'd0, SLVERR, "unmapped");
    lite_expect(14'h1FFC, 32'd0, SLVERR, "unmapped");
    lite_write(14'h024, 32'h12345678, SLVERR);
    lite_write(14'h1000, 32'h12345678, SLVERR);
    lite_expect(14'h024, 32'd0, SLVERR, "unmapped after a write");
    lite_write(R_CTRL, 32'd0);
    lite_expect(R_CTRL, 32'd0, OKAY, "CTRL");
    case_end();

    case_begin("microcode_read_back");
    for (int i = 0; i < 6; i++) begin
      int w = i < 2 ? i : i < 4 ? 254 + i : 508 + i - 4;
      word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
      words.delete();
      words.push_back(word);
      load_words(w, words);
      for (int piece = 0; piece < 4; piece++)
        lite_expect(R_UCODE + 14'(16*w + 4*piece), word[32*piece +: 32], OKAY, "microcode piece");
    end
    words.delete();
    words.push_back({env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()});
    load_words(100, words);
    word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
    for (int piece = 0; piece < 3; piece++)
      lite_write(R_UCODE + 14'(16*100 + 4*piece), word[32*piece +: 32]);
    for (int piece = 0; piece < 3; piece++)
      lite_expect(R_UCODE + 14'(16*100 + 4*piece), words[0][32*piece +: 32], OKAY, "word 100 before its piece 3");
    lite_write(R_UCODE + 14'(16*100 + 12), word[127:96]);
    env.model.write_ucode(100, word);
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*100 + 4*piece), word[32*piece +: 32], OKAY, "staged word");
    case_end();

    case_begin("L5_write_while_running");
    loop.label("wait");
    loop.add_to("wait", 0, 0, 0, ctl_recv());
    loop.finish();
    load_program(loop);
    configure();
    start_core(300);
    word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
    u_lite.write(R_UCODE + 14'(16*300), word[31:0], resp, done);
    if (!done || resp !== SLVERR)
      env.fail($sformatf("microcode write while running: response %b, expected SLVERR", resp));
    if (u_lite.last_wait > 6)
      env.fail($sformatf("microcode write while running took %0d clk_lite edges", u_lite.last_wait));
    lite_write(R_UCODE + 14'(16*300 + 12), word[127:96], SLVERR);
    lite_expect(R_UCODE + 14'(16*300), 32'd0, SLVERR, "microcode read while running");
    check_status("while running the wait loop");
    stop_core();
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*300 + 4*piece), loop.words[0][32*piece +: 32], OKAY, "word 300 unchanged");
    words.delete();
    words.push_back(word);
    load_words(301, words);
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*301 + 4*piece), word[32*piece +: 32], OKAY, "word 301 after the stop");
    case_end();

    case_begin("L7_core_reset_inside_a_load");
    word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
    lite_write(R_UCODE + 14'(16*200), word[31:0]);
    lite_write(R_UCODE + 14'(16*200 + 4), word[63:32]);
    @(sampled);
    rst_n <= 1'b0;
    repeat (4) @(sampled);
    lite_expect_masked(R_STATUS, 32'h0000_0040, 32'h0000_007F, "STATUS in a core reset");
    fork
      begin
        u_lite.write(R_UCODE + 14'(16*200 + 8), word[95:64], resp, done);
        completed = env.cycle;
        if (!done || resp !== OKAY)
          env.fail($sformatf("piece 2 written during the core reset: response %b", resp));
      end
      begin
        bit [31:0] piece_data;
        u_lite.read(R_UCODE + 14'(16*301), piece_data, resp, done);
        if (!done || resp !== OKAY || piece_data !== words[0][31:0])
          env.fail($sformatf("microcode read during the core reset: %b %h", resp, piece_data));
      end
      begin
        repeat (30) @(sampled);
        released = env.cycle;
        rst_n <= 1'b1;
      end
    join
    if (completed <= released + 1)
      env.fail("a microcode write was accepted while the core was in reset");
    lite_write(R_UCODE + 14'(16*200 + 12), word[127:96]);
    env.model.write_ucode(200, word);
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*200 + 4*piece), word[32*piece +: 32], OKAY, "word 200 after the reset");

    word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
    lite_write(R_UCODE + 14'(16*201), word[31:0]);
    lite_write(R_UCODE + 14'(16*201 + 4), word[63:32]);
    @(sampled);
    rst_n <= 1'b0;
    repeat (20) @(sampled);
    rst_n <= 1'b1;
    lite_write(R_UCODE + 14'(16*201 + 8), word[95:64], OKAY, 1'b1);
    lite_write(R_UCODE + 14'(16*201 + 12), word[127:96]);
    env.model.write_ucode(201, word);
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*201 + 4*piece), word[32*piece +: 32], OKAY, "word 201 after the reset");
    case_end();

    case_begin("restart_after_load");
    start_core(300);
    check_status("after restart");
    stop_core();
    case_end();

    // A microcode read accepted just before a core reset: the pin falls in the cycle after
    // ARVALID rises, then in the cycle after ARREADY rises, so that the reset reaches the core
    // while it serves the read. The read is still answered, with the stored piece or, as a read
    // that the core could not serve, with SLVERR and data 0, and the word stays as it was.
    case_begin("L7_microcode_read_cut_by_a_core_reset");
    word = {env.rng.next(), env.rng.next(), env.rng.next(), env.rng.next()};
    words.delete();
    words.push_back(word);
    load_words(150, words);
    for (int trigger = 0; trigger < 2; trigger++) begin
      bit [31:0] piece_data;
      fork
        u_lite.read(R_UCODE + 14'(16*150 + 4*trigger), piece_data, resp, done);
        begin
          do
            @(sampled);
          while (!(trigger == 0 ? lite_arvalid_sampled === 1'b1 : lite_arready_sampled === 1'b1));
          rst_n <= 1'b0;
          repeat (30) @(sampled);
          rst_n <= 1'b1;
        end
      join
      if (!done)
        env.fail($sformatf("microcode read %0d cut by a core reset was lost", trigger));
      else if (!((resp === OKAY && piece_data === word[32*trigger +: 32]) || (resp === SLVERR && piece_data === 32'd0)))
        env.fail($sformatf("microcode read %0d cut by a core reset: response %b, data %h, stored %h", trigger,
                           resp, piece_data, word[32*trigger +: 32]));
      else
        $display("microcode read %0d cut by a core reset answered %s", trigger, resp === OKAY ? "OKAY" : "SLVERR");
    end
    for (int piece = 0; piece < 4; piece++)
      lite_expect(R_UCODE + 14'(16*150 + 4*piece), word[32*piece +: 32], OKAY, "word 150 after the cut reads");
    check_status("after the cut reads");
    case_end();
  endtask

  // rst_n in mid-traffic, then CTRL.run and records in the first cycle after it ends
  task automatic test_core_reset();
    tb_record_t records [$];
    int         waited = 0;
    watchdog_cycles = 150000;
    cfg_log2 = 4;
    cfg_width = 64;
    power_up();
    load_image();
    configure();
    for (int b = 0; b < 16; b++)
      fill_col_block(b, 80, 300);
    env.aw_ready_percent = 100;
    env.w_ready_percent = 100;
    env.ar_ready_percent = 100;
    start_ucode(int'(UC_HEVC));
    hevc_rows(records, 0, 2, 0, 0, 1'b0, 50, 3);
    feed(records);

    case_begin("L3_core_reset_in_mid_traffic");
    while (!(env.results_seen > 30 && ed_valid_sampled === 1'b1 && ed_ready_sampled === 1'b1
             && mc_valid_sampled === 1'b1 && mc_ready_sampled === 1'b1)) begin
      @(sampled);
      waited++;
      if (waited > 60000) begin
        env.fail("no cycle with both ed_ and mc_ transfers to reset in");
        break;
      end
    end
    $display("core reset at cycle %0d with AXI valids aw %b w %b ar %b r %b", env.cycle, m_axi_awvalid,
             m_axi_wvalid, m_axi_arvalid, m_axi_rvalid);
    rst_n <= 1'b0;
    repeat (3) @(sampled);
    env.model.core_reset();
    env.model.forget_stores();
    env.source_flush = 1'b1;
    repeat (8) @(sampled);
    lite_expect_masked(R_STATUS, 32'h0000_0040, 32'h0000_007F, "STATUS in a core reset");
    repeat (10) @(sampled);
    case_end();

    case_begin("core_reset_first_cycle_access");
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 13, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 14, 0)));
    random_ctu_pus(records, 2, 60, 50, 3);
    records.push_back(make_record(ctu_header(16, 0, 1'b1, 1'b1, 1'b1), ctu_payload(0, 15, 9)));
    random_ctu_pus(records, 2, 60, 50, 3);
    records.push_back(make_record(ctu_header(0, 1, 1'b0, 1'b1, 1'b1), ctu_payload(0, 0, 10)));
    random_ctu_pus(records, 2, 60, 50, 3);
    records.push_back(end_record());
    foreach (records[i]) begin
      env.beats.push_back(records[i].header);
      env.beats.push_back(records[i].payload);
    end
    @(sampled);
    rst_n <= 1'b1;
    env.model.mem = env.mem.copy();
    lite_write(R_CTRL, 32'd1, OKAY, 1'b1);
    env.model.start(9'(UC_HEVC), config_word(), 32'(cfg_width), cfg_col_base, cfg_wb_base, cfg_row_base, cfg_dist);
    foreach (records[i])
      env.model.push_record(records[i].header, records[i].payload);
    env.model.run();
    wait_quiet(60000);
    check_status("after the restart");
    check_memory("the core reset");
    stop_core();
    case_end();
  endtask

  // lite_rst_n alone in mid-traffic: the core keeps its configuration
  task automatic test_lite_reset();
    tb_record_t records [$];
    bit [1:0]   resp;
    bit         done;
    bit [31:0]  data;
    int         bursts_before;
    int         waited = 0;
    watchdog_cycles = 150000;
    cfg_log2 = 4;
    cfg_width = 64;
    cfg_wb_base = 32'h7a5c_3100;
    cfg_col_base = 32'h1234_5600;
    power_up();
    load_image();
    configure();
    for (int b = 0; b < 12; b++)
      fill_col_block(b, 80, 300);
    start_ucode(int'(UC_HEVC));
    hevc_rows(records, 0, 2, 0, 0, 1'b0, 50, 3);
    records.push_back(make_record(ctu_header(0, 2, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 20)));
    records.push_back(end_record());
    feed(records);

    case_begin("L3_lite_reset_in_an_access");
    while (env.results_seen < 40) begin
      @(sampled);
      waited++;
      if (waited > 60000) begin
        env.fail("traffic did not start");
        break;
      end
    end
    fork
      u_lite.read(R_STATUS, data, resp, done);
      begin
        do
          @(sampled);
        while (!(lite_arvalid_sampled === 1'b1 && lite_arready_sampled === 1'b1));
        lite_rst_n <= 1'b0;
      end
    join
    bursts_before = env.write_bursts;
    repeat (12) @(sampled);
    lite_rst_n <= 1'b1;
    u_lite.read(R_CTRL, data, resp, done, 1'b1);
    if (!done || resp !== OKAY || data !== 32'd0)
      env.fail($sformatf("first read after the Lite reset: done %b resp %b data %h", done, resp, data));
    $display("first Lite read after the Lite reset answered after %0d clk_lite edges", u_lite.last_wait);
    case_end();

    case_begin("review2_lite_reset_keeps_configuration");
    lite_expect(R_WB_BASE, 32'd0, OKAY, "WB_BASE after the Lite reset");
    lite_expect(R_START_PC, 32'd0, OKAY, "START_PC after the Lite reset");
    lite_read(R_STATUS, data);
    if (data[0] !== 1'b1)
      env.fail("the core stopped after a Lite reset");
    wait_quiet(80000);
    if (env.write_bursts - bursts_before < 8)
      env.fail($sformatf("only %0d write-back bursts after the Lite reset", env.write_bursts - bursts_before));
    check_status("after the Lite reset");
    check_memory("the Lite reset");
    case_end();
    stop_core();
    check_status("stopped after the Lite reset");
  endtask

  // L1: core reset inside a read burst and a write burst, then error responses
  task automatic test_axi_drain();
    tb_record_t records [$];
    int         base;
    int         drained;
    watchdog_cycles = 120000;
    cfg_log2 = 4;
    cfg_width = 64;
    power_up();
    load_image();
    configure();
    for (int b = 0; b < 8; b++)
      fill_col_block(b, 80, 500);
    env.r_delay_min = 100;
    env.r_delay_max = 100;
    env.b_delay_min = 100;
    env.b_delay_max = 100;
    env.r_gap_percent = 30;
    start_ucode(int'(UC_HEVC));

    case_begin("L1_reset_in_a_read_burst");
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 0, 0)));
    feed(records);
    base = r_beats;
    while (r_beats < base + 8)
      @(sampled);
    rst_n <= 1'b0;
    repeat (3) @(sampled);
    env.model.core_reset();
    repeat (10) @(sampled);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 1, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    random_ctu_pus(records, 2, 50, 100, 0);
    foreach (records[i]) begin
      env.beats.push_back(records[i].header);
      env.beats.push_back(records[i].payload);
    end
    @(sampled);
    rst_n <= 1'b1;
    env.model.mem = env.mem.copy();
    lite_write(R_CTRL, 32'd1, OKAY, 1'b1);
    env.model.start(9'(UC_HEVC), config_word(), 32'(cfg_width), cfg_col_base, cfg_wb_base, cfg_row_base, cfg_dist);
    foreach (records[i])
      env.model.push_record(records[i].header, records[i].payload);
    env.model.run();
    wait_quiet(60000);
    check_status("after the read drain");
    case_end();

    case_begin("L1_reset_in_a_write_burst");
    env.w_ready_percent = 30;
    drained = env.drained_beats;
    records.delete();
    records.push_back(make_record(ctu_header(16, 0, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 2)));
    feed(records);
    base = w_beats;
    while (w_beats < base + 8)
      @(sampled);
    rst_n <= 1'b0;
    repeat (3) @(sampled);
    env.model.core_reset();
    repeat (10) @(sampled);
    records.delete();
    records.push_back(make_record(ctu_header(16, 0, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 3)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 2, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    random_ctu_pus(records, 2, 50, 100, 0);
    foreach (records[i]) begin
      env.beats.push_back(records[i].header);
      env.beats.push_back(records[i].payload);
    end
    @(sampled);
    rst_n <= 1'b1;
    env.model.mem = env.mem.copy();
    lite_write(R_CTRL, 32'd1, OKAY, 1'b1);
    env.model.start(9'(UC_HEVC), config_word(), 32'(cfg_width), cfg_col_base, cfg_wb_base, cfg_row_base, cfg_dist);
    foreach (records[i])
      env.model.push_record(records[i].header, records[i].payload);
    env.model.run();
    wait_quiet(60000);
    $display("%0d W beats drained with WSTRB 0", env.drained_beats - drained);
    if (env.drained_beats - drained < 4)
      env.fail("the write burst cut by the core reset was not drained");
    check_status("after the write drain");
    check_memory("the write drain");
    case_end();

    case_begin("axi_error_responses");
    env.r_delay_min = 2;
    env.r_delay_max = 30;
    env.b_delay_min = 2;
    env.b_delay_max = 30;
    env.w_ready_percent = 80;
    env.ar_ready_percent = 50;
    env.aw_ready_percent = 50;
    for (int k = 0; k < 256; k += 33)
      put_error(cfg_col_base + 32'(4096*4 + 16*k));
    put_error(cfg_wb_base + 32'(1024*5 + 16*3));
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 4, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1, 1'b1), ctu_payload(0, 0, 5)));
    random_ctu_pus(records, 2, 50, 100, 0);
    records.push_back(end_record());
    feed(records);
    wait_quiet(60000);
    if (!env.model.axi_rd_err || !env.model.axi_wr_err)
      env.fail("the error beats did not reach the model");
    check_status("after error responses");
    check_memory("error responses");
    stop_core();
    start_ucode(int'(UC_HEVC));
    check_status("error bits cleared by a start");
    stop_core();
    case_end();

    // Both halves hold block 3 before a third fill of it is cut short, so the half swapped
    // in after the reset, with no fill behind it, is known whatever part of it was rewritten.
    case_begin("L1_swap_after_a_reset_in_a_fill");
    env.r_delay_min = 2;
    env.r_delay_max = 2;
    env.r_gap_percent = 0;
    env.ar_ready_percent = 100;
    env.aw_ready_percent = 100;
    env.w_ready_percent = 100;
    start_ucode(int'(UC_HEVC));
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 3, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 3, 0)));
    feed(records);
    wait_quiet();
    env.r_delay_min = 100;
    env.r_delay_max = 100;
    env.r_gap_percent = 30;
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 3, 0)));
    feed(records);
    base = r_beats;
    while (r_beats < base + 8)
      @(sampled);
    rst_n <= 1'b0;
    repeat (3) @(sampled);
    env.model.core_reset();
    repeat (10) @(sampled);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    records.push_back(make_record(pu_header(0, 0, 15, 15), mvd_payload(77, -66)));
    records.push_back(end_record());
    foreach (records[i]) begin
      env.beats.push_back(records[i].header);
      env.beats.push_back(records[i].payload);
    end
    @(sampled);
    rst_n <= 1'b1;
    env.model.mem = env.mem.copy();
    base = env.results_seen;
    lite_write(R_CTRL, 32'd1, OKAY, 1'b1);
    env.model.start(9'(UC_HEVC), config_word(), 32'(cfg_width), cfg_col_base, cfg_wb_base, cfg_row_base, cfg_dist);
    foreach (records[i])
      env.model.push_record(records[i].header, records[i].payload);
    env.model.run();
    wait_quiet(20000);
    if (env.results_seen != base + 1)
      env.fail($sformatf("%0d results behind the swap, expected 1", env.results_seen - base));
    check_status("after the swap");
    stop_core();
    case_end();
  endtask

  // Directed programs of our own: hazards, word errors, branches, bank conflict, fill and swap
  task automatic test_hazards();
    tb_record_t records [$];
    tb_program  chain = hazard_chain(120);
    tb_program  conflict = bank_conflict(240);
    tb_program  fills = fill_swap(300);
    tb_program  jumps = branches(470);
    tb_program  painting = painter(0);
    tb_program  probe = list_probe(16);
    tb_program  corner_program = neighbour(200);
    tb_program  sends = send_run(230);
    int         streak;
    int         longest;
    int         polls;
    int         paint_use [8][2];
    int         paint_ref [8][2];
    int         paint_mv [8][2];
    int         first;
    lane_t      unit;
    watchdog_cycles = 80000;
    cfg_log2 = 4;
    cfg_width = 64;
    power_up();
    load_program(chain);
    for (int kind = 0; kind < 4; kind++)
      load_program(word_error(200 + 10*kind, kind));
    load_program(conflict);
    load_program(fills);
    load_program(jumps);
    configure();

    case_begin("O3_dependent_chain_at_full_rate");
    start_core(120);
    records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 1, 1), mvd_payload(3, 5)));
    records.push_back(make_record(pu_header(2, 0, 1, 1), mvd_payload(10, -20)));
    records.push_back(make_record(pu_header(0, 2, 1, 1), mvd_payload(-7, 1)));
    records.push_back(make_record(pu_header(2, 2, 1, 1), mvd_payload(100, 200)));
    feed(records);
    wait_quiet();
    expect_mv(0, 0, 3, 5, "PU a");
    expect_mv(1, 0, 13, -15, "PU b from A");
    expect_mv(2, 0, -4, 6, "PU c from B");
    expect_mv(3, 0, 103, 205, "PU d from CORNER");
    check_status("after the chain");
    case_end();

    case_begin("review1_write_after_write");
    expect_mv(4, 0, 203, 405, "SCALE then MVDADD to V1");
    case_end();

    case_begin("store_and_gather_order");
    expect_mv(5, 0, 103, 205, "gather issued before the store");
    expect_mv(6, 0, 203, 405, "gather issued after the store");
    expect_mv(7, 0, 103, 205, "branch on a register just gathered");
    case_end();

    case_begin("word_errors");
    for (int kind = 0; kind < 3; kind++) begin
      first = env.results_seen;
      start_core(200 + 10*kind);
      wait_quiet();
      if (env.results_seen != first + 1)
        env.fail($sformatf("word error %0d: %0d results, expected 1", kind, env.results_seen - first));
      if (!env.model.word_error)
        env.fail("the model did not see the word error");
      check_status($sformatf("after word error %0d", kind));
    end
    case_end();

    // GATHER and CLEAR with one destination: the word halts the sequencer unissued (Issue)
    case_begin("word_error_slots_a_and_c_one_destination");
    first = env.results_seen;
    start_core(230);
    wait_quiet();
    if (env.results_seen != first + 1)
      env.fail($sformatf("word error 3: %0d results, expected 1", env.results_seen - first));
    if (!env.model.word_error)
      env.fail("the model did not see the word error");
    lite_expect_masked(R_STATUS, 32'h0001_0004, 32'hFFFF_007F, "STATUS after a GATHER and a CLEAR of V1");
    check_status("after word error 3");
    case_end();

    case_begin("bank_conflict_bit");
    first = env.results_seen;
    start_core(240);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 15, 15), mvd_payload(9, -3)));
    records.push_back(make_record(ctu_header(0, 1), ctu_payload()));
    records.push_back(make_record(pu_header(2, 0, 1, 1), mvd_payload()));
    feed(records);
    wait_quiet();
    expect_mv(first, 0, 0, 0, "ABOVE_3 behind ABOVE_0 in bank 2");
    if (first < env.received.size() && env.received[first][79:64] !== 16'h4100)
      env.fail($sformatf("the lane lost to a bank conflict has mode %h", env.received[first][79:64]));
    expect_mv(first + 1, 0, 9, -3, "ABOVE_0 sharing the read of B");
    if (!env.model.bank_conflict)
      env.fail("the model saw no bank conflict");
    check_status("after the bank conflict");
    case_end();

    case_begin("fill_swap_gather_order");
    env.r_delay_min = 60;
    env.r_delay_max = 60;
    // Both blocks are filled whole, so that no fill reads memory that the bench never wrote
    for (int e = 1; e < 256; e++) begin
      put_col_entry(1, e, '0);
      put_col_entry(2, e, '0);
    end
    unit = make_lane(1111, -2222, 0, 0, 1'b1, 1'b0, 1, 0, 4);
    put_col_entry(1, 0, unit);
    unit = make_lane(-3333, 4444, 0, 0, 1'b1, 1'b0, 2, 0, 6);
    put_col_entry(2, 0, unit);
    first = env.results_seen;
    start_core(300);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0), ctu_payload(0, 1, 0)));
    records.push_back(make_record(pu_header(1, 1, 0, 0), mvd_payload()));
    records.push_back(make_record(ctu_header(0, 0), ctu_payload(0, 2, 0)));
    feed(records);
    wait_quiet();
    expect_mv(first, 0, 1111, -2222, "gather after fill and swap");
    expect_mv(first + 1, 0, 1111, -2222, "gather during the next fill");
    expect_mv(first + 2, 0, -3333, 4444, "gather after the second swap");
    check_status("after fill and swap");
    case_end();

    case_begin("branches_and_wrap");
    env.r_delay_min = 2;
    env.r_delay_max = 2;
    start_core(470);
    records.delete();
    records.push_back(make_record(pu_header(4, 4, 1, 1, 1'b1, 3, 1'b0, 1'b1, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload(6, 6)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1), ctu_payload()));
    records.push_back(end_record());
    feed(records);
    wait_quiet();
    check_status("after the branches");
    case_end();

    // Eight columns of the above row painted, lanes 0, 1, 3 and 7 equal on list 0, lanes 2 and 6
    // equal on both lists, and lanes 4, 5 and 6 a list-1 median with one neighbour on reference 1
    case_begin("list_operations_on_painted_lanes");
    load_program(painting);
    load_program(probe);
    paint_use = '{'{1, 0}, '{1, 0}, '{1, 1}, '{1, 0}, '{1, 1}, '{1, 1}, '{1, 1}, '{1, 0}};
    paint_ref = '{'{2, 0}, '{2, 0}, '{1, 0}, '{2, 0}, '{0, 1}, '{1, 0}, '{1, 0}, '{2, 0}};
    paint_mv = '{'{11, 0}, '{11, 0}, '{21, 7}, '{11, 0}, '{41, 100}, '{51, 5}, '{21, 7}, '{11, 0}};
    start_core(0);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
    for (int k = 0; k < 8; k++)
      records.push_back(make_record(pu_header(2*k, 0, 1, 15, 1'b0, 0, 1'b0, 1'b0, paint_use[k][0], paint_use[k][1],
                                              paint_ref[k][0], paint_ref[k][1]),
                                    mvd_payload(paint_mv[k][0], -paint_mv[k][0], paint_mv[k][1], paint_mv[k][1])));
    feed(records);
    wait_quiet();
    stop_core();
    env.ready_percent = 30;
    first = env.results_seen;
    start_core(probe.base);
    records.delete();
    records.push_back(make_record(ctu_header(0, 1), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 15, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b1, 0, 1), mvd_payload()));
    records.push_back(make_record(pu_header(0, 2, 1, 1, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b1, 0, 1), mvd_payload()));
    feed(records);
    wait_quiet();
    expect_mv(first + 7, 0, 0, 0, "lane 7 dropped by the pair (0, 7)");
    expect_mv(first + 31, 0, 11, -11, "lane 7 kept with the pair (1, 7) off");
    expect_mv(first + 32, 0, 51, -51, "lane 5 compacted to lane 0");
    expect_mv(first + 57, 1, 100, 100, "list-1 median from the one neighbour on reference 1");
    check_status("after the list operations");
    stop_core();
    env.ready_percent = 100;
    case_end();

    // A 4x4 PU on the diagonal of entry 50, then the PU whose above-left unit it is
    case_begin("above_left_entry_50");
    load_program(corner_program);
    start_core(200);
    first = env.results_seen;
    records.delete();
    records.push_back(make_record(ctu_header(0, 2), ctu_payload()));
    records.push_back(make_record(pu_header(0, 14, 0, 0), mvd_payload(321, -123)));
    records.push_back(make_record(pu_header(1, 15, 0, 0), mvd_payload(5, 5)));
    feed(records);
    wait_quiet();
    expect_mv(first + 2, 0, 321, -123, "above-left entry 50 after the store");
    check_status("after the above-left case");
    stop_core();
    case_end();

    // With mc_ready high the FIFO always has room, so back-to-back SENDs never wait
    case_begin("sends_at_full_rate");
    load_program(sends);
    first = env.results_seen;
    streak = 0;
    longest = 0;
    start_core(230);
    polls = 0;
    while (env.results_seen < first + 12 && polls < 2000) begin
      @(sampled);
      polls++;
      if (mc_valid_sampled === 1'b1 && mc_ready_sampled === 1'b1) begin
        streak++;
        if (streak > longest)
          longest = streak;
      end else begin
        streak = 0;
      end
    end
    wait_quiet();
    if (longest < 12)
      env.fail($sformatf("twelve SENDs in a row left in runs of at most %0d cycles", longest));
    check_status("after the SEND run");
    case_end();

    // CTRL.run = 1 written while the program runs is no start (Registers): the program goes
    // on where it is, with its result count and sequence numbers, although START_PC now names
    // another program.
    case_begin("ctrl_run_written_while_running");
    first = env.results_seen;
    start_core(200);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 1, 1), mvd_payload(17, -9)));
    feed(records);
    wait_quiet();
    lite_write(R_START_PC, 32'd470);
    lite_write(R_CTRL, 32'd1);
    lite_expect_masked(R_STATUS, 32'h0002_0001, 32'hFFFF_007F, "STATUS after CTRL.run written while running");
    records.delete();
    records.push_back(make_record(pu_header(2, 0, 1, 1), mvd_payload(-40, 25)));
    feed(records);
    wait_quiet();
    if (env.results_seen != first + 4)
      env.fail($sformatf("%0d results, expected 4", env.results_seen - first));
    else if (env.received[first + 3][127:120] !== 8'd3)
      env.fail($sformatf("the fourth result has sequence number %0d", env.received[first + 3][127:120]));
    expect_mv(first + 3, 0, -40, 25, "second PU after the write");
    check_status("after CTRL.run written while running");
    stop_core();
    case_end();
  endtask

  // Neighbour stores: above-left per PU (O2), CTU corner (review 3), HEVC pruning (O1), limits (L4)
  task automatic test_neighbours();
    tb_record_t records [$];
    tb_program  corner_program = neighbour(200);
    tb_program  sends = send_run(230);
    int         streak;
    int         longest;
    int         polls;
    tb_program  limit_program = limits(260);
    int         map_mv [32][128][2];
    bit         map_avail [32][128];
    int         first;
    int         corners = 0;
    int         checked = 0;
    lane_t      unit;
    watchdog_cycles = 200000;
    cfg_log2 = 4;
    cfg_width = 64;
    power_up();
    load_program(corner_program);
    load_program(limit_program);
    load_image();
    configure();

    case_begin("O2_above_left_of_every_PU");
    start_core(200);
    for (int row = 0; row < 2; row++)
      for (int c = 0; c < 4; c++) begin
        records.push_back(make_record(ctu_header(16*c, row), ctu_payload()));
        random_ctu_pus(records, 2, 70, 0, 10);
      end
    foreach (records[i])
      if (records[i].header[63:60] == 4'd1)
        records[i].payload = mvd_payload(signed_range(3000), signed_range(3000));
    feed(records);
    wait_quiet(80000);
    first = 0;
    begin
      int x0 = 0;
      int row = 0;
      foreach (records[i]) begin
        bit [63:0] h = records[i].header;
        if (h[63:60] == 4'd2) begin
          x0 = int'(h[59:50]);
          row = int'(h[49:40]);
        end else begin
          int x = int'(h[59:55]);
          int y = int'(h[54:50]);
          int w = int'(h[49:45]) + 1;
          int hh = int'(h[44:40]) + 1;
          int gx = x0 + x - 1;
          int gy = 16*row + y - 1;
          bit avail = gx >= 0 && gy >= 0 && map_avail[gy][gx];
          if (first + 1 >= env.received.size())
            break;
          if (avail != env.received[first][78]
              || (avail && (result_mv(first, 0, 0) != map_mv[gy][gx][0] || result_mv(first, 0, 1) != map_mv[gy][gx][1])))
            env.fail($sformatf("PU (%0d,%0d) of CTU %0d,%0d: above-left lane %h, expected available %b (%0d, %0d)",
                               x, y, x0, row, env.received[first][79:0], avail, avail ? map_mv[gy][gx][0] : 0,
                               avail ? map_mv[gy][gx][1] : 0));
          checked++;
          if (x == 0 && y == 0 && x0 > 0 && row > 0)
            corners++;
          for (int v = 0; v < hh; v++)
            for (int u = 0; u < w; u++) begin
              map_avail[16*row + y + v][x0 + x + u] = !h[23];
              map_mv[16*row + y + v][x0 + x + u][0] = result_mv(first + 1, 0, 0);
              map_mv[16*row + y + v][x0 + x + u][1] = result_mv(first + 1, 0, 1);
            end
          first += 2;
        end
      end
    end
    $display("%0d above-left lanes checked, %0d of them CTU corners", checked, corners);
    case_end();
    case_begin("review3_ctu_corner_from_the_row_above");
    if (corners < 3)
      env.fail("too few CTU corners checked");
    case_end();
    case_begin("O3_chain_of_stored_neighbours");
    check_status("after the above-left run");
    case_end();
    stop_core();

    // HEVC program: uniform motion (O1) and B2 of a quad (O2)
    case_begin("O1_uniform_motion_amvp");
    cfg_dist[0] = 8'd2;
    cfg_dist[16] = 8'd2;
    configure();
    for (int e = 0; e < 256; e++)
      put_col_entry(30, e, '0);
    unit = make_lane(12, -4, 0, 0, 1'b1, 1'b0, 0, 0, 2);
    put_col_entry(30, 0, unit);
    put_col_entry(30, 1, unit);
    put_col_entry(30, 33, unit);
    put_col_entry(30, 34, unit);
    start_ucode(int'(UC_HEVC));
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 30, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 30, 0)));
    feed(records);
    first = env.results_seen + env.model.results.size();
    for (int q = 0; q < 3; q++) begin
      int qx = 4*q;
      for (int p = 0; p < 3; p++) begin
        tb_record_t setup;
        int mv_x = q < 2 ? 12 : 100*(p + 1);
        int mv_y = q < 2 ? -4 : p + 1;
        setup = exact_pu(qx + 2*(p % 2), 2*(p / 2), 2, 2, mv_x, mv_y, 0);
        records.delete();
        records.push_back(setup);
        feed(records);
      end
      records.delete();
      if (q == 0)
        records.push_back(make_record(pu_header(qx + 2, 2, 1, 1, 1'b0, 0, 1'b1, 1'b0, 1'b1, 1'b0, 0, 0), mvd_payload()));
      else
        records.push_back(make_record(pu_header(qx + 2, 2, 1, 1, 1'b1, q == 1 ? 1 : 2), mvd_payload()));
      feed(records);
    end
    wait_quiet();
    expect_mv(first + 3, 0, 12, -4, "AMVP with A1, B1 and Col equal, mvp 1");
    case_end();
    case_begin("O1_uniform_motion_merge");
    expect_mv(first + 7, 0, 12, -4, "merge index 1 with A1, B1, B2 and Col equal");
    case_end();
    case_begin("O2_hevc_merge_b2");
    expect_mv(first + 11, 0, 100, 1, "merge index 2 is B2 of the quad");
    check_status("after the HEVC neighbour cases");
    case_end();
    stop_core();

    // Scaling and MVD limits (L4)
    case_begin("L4_scaling_and_mvd_limits");
    cfg_log2 = 5;
    cfg_width = 128;
    begin
      int tbs [16] = '{1, -1, 127, -128, 0, 4, -4, 64, 2, 3, -100, 50, 16, -16, 8, 100};
      for (int k = 0; k < 16; k++) begin
        cfg_dist[k] = 8'(tbs[k]);
        cfg_dist[16 + k] = 8'(tbs[15 - k]);
      end
    end
    configure();
    // The whole block is written, the entries that the PUs do not name as unavailable units
    for (int e = 0; e < 256; e++)
      put_col_entry(31, e, '0);
    begin
      int mvs [4] = '{-32768, 32767, 32000, -32767};
      int tds [8] = '{0, 1, -1, 127, -128, 4, -3, 64};
      for (int e = 0; e < 32; e++) begin
        unit = make_lane(mvs[e % 4], mvs[(e + 1) % 4], 0, 0, 1'b1, 1'b0, 0, 0, tds[e % 8], 0, e % 11 == 5);
        put_col_entry(31, 32*(e / 8) + e % 8, unit);
      end
    end
    start_core(260);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b0), ctu_payload(0, 31, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    first = env.results_seen + env.model.results.size();
    for (int e = 0; e < 32; e++) begin
      int mvd = e % 3 == 0 ? 32767 : e % 3 == 1 ? -32768 : 1000;
      records.push_back(make_record(pu_header(4*(e % 8), 4*(e / 8), 0, 0, e % 2 == 1, 0, 1'b0, 1'b0, 1'b1, 1'b0,
                                              e % 16, (e * 5) % 16, e % 8 == 6), mvd_payload(mvd, -mvd, mvd, mvd)));
    end
    feed(records);
    wait_quiet();
    // Expected values worked out from the scaling and MVD formulas, PU by PU
    expect_mv(first + 0, 0, -32768, 32767, "HEVC temporal scaling, PU 0");
    expect_mv(first + 0, 1, -32768, 32767, "HEVC temporal scaling, PU 0");
    expect_mv(first + 1, 0, -1, 0, "HEVC MVD add, PU 0");
    expect_mv(first + 1, 1, -1, -2, "HEVC MVD add, PU 0");
    expect_mv(first + 2, 0, -32767, -32000, "AVC temporal scaling, PU 1");
    expect_mv(first + 2, 1, -32768, -32768, "AVC temporal scaling, PU 1");
    expect_mv(first + 3, 0, -32768, -32768, "AVC MVD add, PU 1");
    expect_mv(first + 3, 1, -32768, -32768, "AVC MVD add, PU 1");
    expect_mv(first + 4, 0, -32768, 32767, "HEVC temporal scaling, PU 2");
    expect_mv(first + 4, 1, -32768, 32767, "HEVC temporal scaling, PU 2");
    expect_mv(first + 5, 0, -31768, 31767, "HEVC MVD add, PU 2");
    expect_mv(first + 5, 1, -31768, -31769, "HEVC MVD add, PU 2");
    expect_mv(first + 6, 0, 32767, 32767, "AVC temporal scaling, PU 3");
    expect_mv(first + 6, 1, -256, -256, "AVC temporal scaling, PU 3");
    expect_mv(first + 7, 0, 32767, 0, "AVC MVD add, PU 3");
    expect_mv(first + 7, 1, 32511, 32511, "AVC MVD add, PU 3");
    expect_mv(first + 8, 0, 0, 0, "HEVC temporal scaling, PU 4");
    expect_mv(first + 8, 1, 12800, -12800, "HEVC temporal scaling, PU 4");
    expect_mv(first + 9, 0, -32768, -32768, "HEVC MVD add, PU 4");
    expect_mv(first + 9, 1, -19968, 19968, "HEVC MVD add, PU 4");
    expect_mv(first + 10, 0, 32767, 32000, "AVC temporal scaling, PU 5");
    expect_mv(first + 10, 1, 32767, 32000, "AVC temporal scaling, PU 5");
    expect_mv(first + 11, 0, 32767, 31000, "AVC MVD add, PU 5");
    expect_mv(first + 11, 1, 32767, 32767, "AVC MVD add, PU 5");
    expect_mv(first + 12, 0, -10625, 10880, "AVC direct, PU 6");
    expect_mv(first + 12, 1, 22911, -21889, "AVC direct, PU 6");
    expect_mv(first + 13, 0, -32767, -32768, "AVC temporal scaling, PU 7");
    expect_mv(first + 13, 1, -8192, -8192, "AVC temporal scaling, PU 7");
    expect_mv(first + 14, 0, -32768, -32768, "AVC MVD add, PU 7");
    expect_mv(first + 14, 1, -32768, -32768, "AVC MVD add, PU 7");
    expect_mv(first + 15, 0, -32768, 32767, "HEVC temporal scaling, PU 8");
    expect_mv(first + 15, 1, -32768, 32767, "HEVC temporal scaling, PU 8");
    expect_mv(first + 16, 0, -31768, 31767, "HEVC MVD add, PU 8");
    expect_mv(first + 16, 1, -31768, -31769, "HEVC MVD add, PU 8");
    expect_mv(first + 17, 0, 32767, 32767, "AVC temporal scaling, PU 9");
    expect_mv(first + 17, 1, 32767, 32767, "AVC temporal scaling, PU 9");
    expect_mv(first + 18, 0, 32767, 0, "AVC MVD add, PU 9");
    expect_mv(first + 18, 1, 32767, 32767, "AVC MVD add, PU 9");
    expect_mv(first + 19, 0, 32767, -32768, "HEVC temporal scaling, PU 10");
    expect_mv(first + 19, 1, 32767, -32768, "HEVC temporal scaling, PU 10");
    expect_mv(first + 20, 0, -1, 0, "HEVC MVD add, PU 10");
    expect_mv(first + 20, 1, -1, 0, "HEVC MVD add, PU 10");
    expect_mv(first + 21, 0, -12928, -12928, "AVC temporal scaling, PU 11");
    expect_mv(first + 21, 1, -512, -512, "AVC temporal scaling, PU 11");
    expect_mv(first + 22, 0, -11928, -13928, "AVC MVD add, PU 11");
    expect_mv(first + 22, 1, 488, 488, "AVC MVD add, PU 11");
    expect_mv(first + 23, 0, 4096, -4096, "HEVC temporal scaling, PU 12");
    expect_mv(first + 23, 1, -32768, 32767, "HEVC temporal scaling, PU 12");
    expect_mv(first + 24, 0, -28673, 28673, "HEVC MVD add, PU 12");
    expect_mv(first + 24, 1, -1, -2, "HEVC MVD add, PU 12");
    expect_mv(first + 25, 0, -32768, -32768, "AVC temporal scaling, PU 13");
    expect_mv(first + 25, 1, 32767, 32767, "AVC temporal scaling, PU 13");
    expect_mv(first + 26, 0, -32768, -32768, "AVC MVD add, PU 13");
    expect_mv(first + 26, 1, -1, -1, "AVC MVD add, PU 13");
    expect_mv(first + 27, 0, -10625, 10880, "AVC direct, PU 14");
    expect_mv(first + 27, 1, 22911, -21889, "AVC direct, PU 14");
    expect_mv(first + 28, 0, -32768, -32768, "AVC temporal scaling, PU 15");
    expect_mv(first + 28, 1, 0, 0, "AVC temporal scaling, PU 15");
    expect_mv(first + 29, 0, -1, -32768, "AVC MVD add, PU 15");
    expect_mv(first + 29, 1, 32767, 32767, "AVC MVD add, PU 15");
    expect_mv(first + 30, 0, -32768, 32767, "HEVC temporal scaling, PU 16");
    expect_mv(first + 30, 1, -32768, 32767, "HEVC temporal scaling, PU 16");
    expect_mv(first + 31, 0, 0, -1, "HEVC MVD add, PU 16");
    expect_mv(first + 31, 1, 0, -1, "HEVC MVD add, PU 16");
    expect_mv(first + 32, 0, -32767, -32000, "AVC temporal scaling, PU 17");
    expect_mv(first + 32, 1, -32768, -32768, "AVC temporal scaling, PU 17");
    expect_mv(first + 33, 0, -31767, -32768, "AVC MVD add, PU 17");
    expect_mv(first + 33, 1, -31768, -31768, "AVC MVD add, PU 17");
    expect_mv(first + 34, 0, -32768, 32767, "HEVC temporal scaling, PU 18");
    expect_mv(first + 34, 1, -32768, 32767, "HEVC temporal scaling, PU 18");
    expect_mv(first + 35, 0, -1, 0, "HEVC MVD add, PU 18");
    expect_mv(first + 35, 1, -1, -2, "HEVC MVD add, PU 18");
    expect_mv(first + 36, 0, 32767, 32767, "AVC temporal scaling, PU 19");
    expect_mv(first + 36, 1, -256, -256, "AVC temporal scaling, PU 19");
    expect_mv(first + 37, 0, -1, -1, "AVC MVD add, PU 19");
    expect_mv(first + 37, 1, -32768, -32768, "AVC MVD add, PU 19");
    expect_mv(first + 38, 0, 0, 0, "HEVC temporal scaling, PU 20");
    expect_mv(first + 38, 1, 12800, -12800, "HEVC temporal scaling, PU 20");
    expect_mv(first + 39, 0, 1000, -1000, "HEVC MVD add, PU 20");
    expect_mv(first + 39, 1, 13800, -11800, "HEVC MVD add, PU 20");
    expect_mv(first + 40, 0, 32767, 32000, "AVC temporal scaling, PU 21");
    expect_mv(first + 40, 1, -32767, -32000, "AVC temporal scaling, PU 21");
    expect_mv(first + 41, 0, 32767, -767, "AVC MVD add, PU 21");
    expect_mv(first + 41, 1, 0, 767, "AVC MVD add, PU 21");
    expect_mv(first + 42, 0, -10625, 10880, "AVC direct, PU 22");
    expect_mv(first + 42, 1, 22911, -21889, "AVC direct, PU 22");
    expect_mv(first + 43, 0, -32767, -32768, "AVC temporal scaling, PU 23");
    expect_mv(first + 43, 1, -8192, -8192, "AVC temporal scaling, PU 23");
    expect_mv(first + 44, 0, -31767, -32768, "AVC MVD add, PU 23");
    expect_mv(first + 44, 1, -7192, -7192, "AVC MVD add, PU 23");
    expect_mv(first + 45, 0, -32768, 32767, "HEVC temporal scaling, PU 24");
    expect_mv(first + 45, 1, -32768, 32767, "HEVC temporal scaling, PU 24");
    expect_mv(first + 46, 0, -1, 0, "HEVC MVD add, PU 24");
    expect_mv(first + 46, 1, -1, -2, "HEVC MVD add, PU 24");
    expect_mv(first + 47, 0, 32767, 32767, "AVC temporal scaling, PU 25");
    expect_mv(first + 47, 1, 32767, 32767, "AVC temporal scaling, PU 25");
    expect_mv(first + 48, 0, -1, -1, "AVC MVD add, PU 25");
    expect_mv(first + 48, 1, -1, -1, "AVC MVD add, PU 25");
    expect_mv(first + 49, 0, 32767, -32768, "HEVC temporal scaling, PU 26");
    expect_mv(first + 49, 1, 32767, -32768, "HEVC temporal scaling, PU 26");
    expect_mv(first + 50, 0, -31769, 31768, "HEVC MVD add, PU 26");
    expect_mv(first + 50, 1, -31769, -31768, "HEVC MVD add, PU 26");
    expect_mv(first + 51, 0, -32767, -32768, "AVC temporal scaling, PU 27");
    expect_mv(first + 51, 1, -32767, -32768, "AVC temporal scaling, PU 27");
    expect_mv(first + 52, 0, 0, -32768, "AVC MVD add, PU 27");
    expect_mv(first + 52, 1, 0, -1, "AVC MVD add, PU 27");
    expect_mv(first + 53, 0, 4096, -4096, "HEVC temporal scaling, PU 28");
    expect_mv(first + 53, 1, -32768, 32767, "HEVC temporal scaling, PU 28");
    expect_mv(first + 54, 0, -28672, 28672, "HEVC MVD add, PU 28");
    expect_mv(first + 54, 1, 0, -1, "HEVC MVD add, PU 28");
    expect_mv(first + 55, 0, -32768, -32768, "AVC temporal scaling, PU 29");
    expect_mv(first + 55, 1, 32767, 32767, "AVC temporal scaling, PU 29");
    expect_mv(first + 56, 0, -31768, -32768, "AVC MVD add, PU 29");
    expect_mv(first + 56, 1, 32767, 32767, "AVC MVD add, PU 29");
    expect_mv(first + 57, 0, -10625, 10880, "AVC direct, PU 30");
    expect_mv(first + 57, 1, 22911, -21889, "AVC direct, PU 30");
    expect_mv(first + 58, 0, -32768, -32768, "AVC temporal scaling, PU 31");
    expect_mv(first + 58, 1, 0, 0, "AVC temporal scaling, PU 31");
    expect_mv(first + 59, 0, -32768, -32768, "AVC MVD add, PU 31");
    expect_mv(first + 59, 1, -32768, -32768, "AVC MVD add, PU 31");
    check_status("after the limit cases");
    case_end();
    stop_core();

    // AVC direct whose scaled mv0 clips (L4): tb = 4 with td = 1 gives the factor 1023, with
    // td = -1 the factor -1024, so each of mvCol = (20000, -20000) clips, one component up and
    // one down, and mv1 = mv0 - mvCol is taken from the clipped mv0, modulo 2^16.
    case_begin("L4_avc_direct_clipped_mv0");
    cfg_dist[0] = 8'd4;
    configure();
    for (int e = 0; e < 256; e++)
      put_col_entry(32, e, '0);
    put_col_entry(32, 0, make_lane(20000, -20000, 0, 0, 1'b1, 1'b0, 0, 0, 1));
    put_col_entry(32, 1, make_lane(20000, -20000, 0, 0, 1'b1, 1'b0, 0, 0, -1));
    start_core(260);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b0), ctu_payload(0, 32, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    for (int pu = 0; pu < 2; pu++)
      records.push_back(make_record(pu_header(4*pu, 0, 0, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1),
                                    mvd_payload()));
    first = pending_results();
    feed(records);
    wait_quiet();
    expect_mv(first, 0, 32767, -32768, "AVC direct mv0, td 1");
    expect_mv(first, 1, 12767, -12768, "AVC direct mv1, td 1");
    expect_mv(first + 1, 0, -32768, 32767, "AVC direct mv0, td -1");
    expect_mv(first + 1, 1, 12768, -12769, "AVC direct mv1, td -1");
    check_status("after the clipped direct cases");
    case_end();
    stop_core();

    // CTUs of 8 units (CONFIG 3): our neighbour program over two CTU rows of random PUs, every
    // result against the model
    case_begin("ctu_size_8_units");
    cfg_log2 = 3;
    cfg_width = 32;
    configure();
    start_core(200);
    records.delete();
    for (int row = 0; row < 2; row++)
      for (int c = 0; c < 4; c++) begin
        records.push_back(make_record(ctu_header(8*c, row), ctu_payload()));
        random_ctu_pus(records, 2, 60, 0, 10);
      end
    feed(records);
    wait_quiet();
    check_status("after the CTUs of 8 units");
    case_end();
    stop_core();
  endtask

  // One record at a time, so that exact_pu sees the state left by the records before it
  task automatic feed_one(tb_record_t record);
    tb_record_t records [$];
    records.push_back(record);
    feed(records);
  endtask

  function automatic int pending_results();
    return env.results_seen + env.model.results.size();
  endfunction

  // Probe PUs of the z-order cases, each with the list-0 MV that it must give
  int    zorder_index [$];
  int    zorder_x [$];
  int    zorder_y [$];
  string zorder_what [$];

  task automatic zorder_probe(tb_record_t record, int mv_x, int mv_y, string what);
    zorder_index.push_back(pending_results());
    zorder_x.push_back(mv_x);
    zorder_y.push_back(mv_y);
    zorder_what.push_back(what);
    feed_one(record);
  endtask

  task automatic zorder_check(string what);
    wait_quiet();
    foreach (zorder_index[i])
      expect_mv(zorder_index[i], 0, zorder_x[i], zorder_y[i], zorder_what[i]);
    zorder_index.delete();
    zorder_x.delete();
    zorder_y.delete();
    zorder_what.delete();
    check_status(what);
  endtask

  // AMVP and merge PUs on list 0, reference 0
  function automatic tb_record_t amvp_pu(int x, int y, int w, int h, int mvd_x, int mvd_y = 0);
    return make_record(pu_header(x, y, w - 1, h - 1), mvd_payload(mvd_x, mvd_y));
  endfunction

  function automatic tb_record_t merge_pu(int x, int y, int w, int h, int index);
    return make_record(pu_header(x, y, w - 1, h - 1, 1'b1, index), mvd_payload());
  endfunction

  // Left-column positions inside the CTU (A0, A1, A and LEFT_k) are available only when they
  // come before the PU in z-order. A position after the PU would read whatever the left column
  // holds for its row, so every stored unit has an MV of its own, and each probe selects a
  // candidate that one such position would add or take away.
  task automatic test_zorder();
    tb_program stack = av1(260);
    watchdog_cycles = env.cycle + 40000;
    cfg_log2 = 4;
    cfg_width = 64;
    cfg_nref_m1 = 3;
    foreach (cfg_dist[k])
      cfg_dist[k] = 8'd2;
    power_up();
    load_program(stack);
    load_image();
    configure();
    // Unavailable collocated units, filled and swapped in once by the HEVC case for all cases
    for (int e = 0; e < 256; e++)
      put_col_entry(80, e, '0);

    // HEVC in CTUs of 16 units. The CTU at X0 = 0 paints rows 2i and 2i + 1 of the left
    // column with (1000 + 10i, 1), and the CTU at X0 = 16 runs through its quadrants in
    // z-order. Merge lists hold A1, B1, B0, A0 and B2; above the CTU row nothing is available.
    case_begin("zorder_hevc_program");
    start_ucode(int'(UC_HEVC));
    feed_one(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 80, 0)));
    feed_one(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload()));
    zorder_probe(merge_pu(0, 0, 2, 2, 0), 0, 0, "X0 = 0: no left CTU, an empty merge list");
    feed_one(exact_pu(2, 0, 14, 2, 1000, 1, 0));
    for (int i = 1; i < 8; i++)
      feed_one(exact_pu(0, 2*i, 16, 2, 1000 + 10*i, 1, 0));
    feed_one(make_record(ctu_header(16, 0), ctu_payload()));
    zorder_probe(amvp_pu(0, 0, 2, 2, 5), 1015, 1, "x = 0: AMVP takes A0 (-1, 2) from the CTU to the left");
    zorder_probe(amvp_pu(2, 0, 2, 2, 7), 1022, 1, "AMVP 2x2: A0 (1, 2) after, A1 (1, 1) before");
    feed_one(exact_pu(0, 2, 2, 2, 1100, 2, 0));
    zorder_probe(merge_pu(2, 2, 2, 2, 2), 1015, 1, "merge 2x2: A0 (1, 4) after, A1 (1, 3) before, index 2 is B2");
    zorder_probe(amvp_pu(4, 0, 4, 4, 9), 1024, 1, "AMVP 4x4: A0 (3, 4) after, A1 (3, 3) before");
    feed_one(exact_pu(0, 4, 4, 4, 1200, 5, 0));
    feed_one(exact_pu(4, 4, 4, 4, 1300, 6, 0));
    zorder_probe(amvp_pu(8, 0, 4, 4, 11), 1311, 6, "AMVP 4x4: A0 (7, 4) before, ahead of A1");
    zorder_probe(merge_pu(12, 0, 4, 4, 1), 0, 0, "merge 4x4: A0 (11, 4) after, index 1 is the zero fill");
    zorder_probe(merge_pu(8, 4, 4, 4, 3), 1024, 1, "merge 4x4: A0 (7, 8) after, index 3 is B2");
    feed_one(exact_pu(12, 4, 4, 4, 1400, 10, 0));
    // Nx2N and nLx2N: A1 of the second PU is the first PU's unit, after it in z-order
    feed_one(exact_pu(0, 8, 2, 4, 1500, 11, 0));
    zorder_probe(merge_pu(2, 8, 2, 4, 0), 1200, 5, "merge, second PU of Nx2N: A1 (1, 11) after, index 0 is B1");
    feed_one(exact_pu(4, 8, 1, 4, 1600, 13, 0));
    zorder_probe(merge_pu(5, 8, 3, 4, 0), 1300, 6, "merge, second PU of nLx2N: A1 (4, 11) after, index 0 is B1");
    feed_one(exact_pu(0, 12, 4, 4, 1700, 15, 0));
    feed_one(exact_pu(4, 12, 4, 4, 1800, 16, 0));
    zorder_probe(merge_pu(8, 8, 4, 4, 3), 1800, 16, "merge 4x4: A0 (7, 12) before, index 3");
    zorder_check("after the HEVC z-order cases");
    case_end();
    stop_core();

    // The AV1 program gathers A and A1. An 8x8 block of two 8x4 halves puts them in different
    // blocks. PARTITION_VERT_A puts A1 of its right half in the lower left square, decoded but
    // after it in z-order, where A1 stays unavailable (A1P reads A instead). B0 of that square
    // lies in the right half, before it in z-order but not yet decoded, so the CTU is painted
    // whole before its blocks are sent. Each case starts a picture of its own at X0 = 0, so
    // that every spatial neighbour that it reads is its own.
    case_begin("zorder_av1_program");
    start_ucode(int'(UC_AV1));
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 16, 16, 2100, 19, 0));
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 2, 1, 2000, 20, 0));
    feed_one(exact_pu(0, 1, 2, 1, 2010, 21, 0));
    zorder_probe(merge_pu(2, 0, 2, 2, 1), 2010, 21, "A (1, 0) and A1 (1, 1) before, index 1 is A1");
    feed_one(exact_pu(0, 2, 2, 2, 2020, 22, 0));
    feed_one(exact_pu(2, 2, 2, 2, 2030, 23, 0));
    feed_one(exact_pu(4, 0, 2, 2, 2040, 24, 0));
    feed_one(exact_pu(4, 2, 2, 2, 2050, 25, 0));
    zorder_probe(merge_pu(6, 0, 2, 4, 1), 0, 0, "VERT_A right half 2x4: A1 (5, 3) after");
    feed_one(exact_pu(0, 4, 4, 4, 2060, 26, 0));
    feed_one(exact_pu(4, 4, 4, 4, 2070, 27, 0));
    feed_one(exact_pu(8, 0, 4, 4, 2080, 28, 0));
    feed_one(exact_pu(8, 4, 4, 4, 2090, 29, 0));
    zorder_probe(merge_pu(12, 0, 4, 8, 1), 0, 0, "VERT_A right half 4x8: A1 (11, 7) after");
    zorder_check("after the AV1 z-order cases");
    case_end();
    stop_core();

    // Our AV1 stack gathers LEFT_0 to LEFT_7 at (x - 1, y + 2k). In the CTU at X0 = 16, LEFT_0
    // of the 2x2 PU at (2, 0) lies before it and the other rows after it, still holding the
    // unit painted at X0 = 0, so index 1 is empty. Rows 0 to 6 of the PU at (8, 0) lie in the
    // first quadrant and rows 8 to 14 in the third, so index 4 is empty. At (8, 8) the first
    // four rows lie in the third quadrant, and index 4 is the last of them behind the zero
    // unit of (8, 0), which the four ABOVE_k lanes weigh 8.
    case_begin("zorder_av1_own_program_ctu_16");
    start_core(260);
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 16, 16, 3900, 39, 0));
    feed_one(make_record(ctu_header(16, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 2, 2, 3000, 30, 0));
    zorder_probe(merge_pu(2, 0, 2, 2, 1), 0, 0, "LEFT_0 before, LEFT_1 to LEFT_7 after");
    feed_one(exact_pu(0, 2, 2, 2, 3010, 31, 0));
    feed_one(exact_pu(2, 2, 2, 2, 3020, 32, 0));
    feed_one(exact_pu(4, 0, 4, 2, 3030, 33, 0));
    feed_one(exact_pu(4, 2, 4, 2, 3040, 34, 0));
    feed_one(exact_pu(0, 4, 4, 4, 3050, 35, 0));
    feed_one(exact_pu(4, 4, 4, 2, 3060, 36, 0));
    feed_one(exact_pu(4, 6, 4, 2, 3070, 37, 0));
    zorder_probe(merge_pu(8, 0, 8, 8, 4), 0, 0, "LEFT_0 to LEFT_3 before, LEFT_4 to LEFT_7 after");
    for (int i = 0; i < 4; i++)
      feed_one(exact_pu(0, 8 + 2*i, 8, 2, 3100 + 10*i, 40 + i, 0));
    zorder_probe(merge_pu(8, 8, 8, 8, 4), 3130, 43, "LEFT_0 to LEFT_3 before, index 4 is LEFT_3");
    zorder_check("after the z-order cases in CTUs of 16 units");
    case_end();
    stop_core();

    // CTUs of 32 units: at (16, 0) all eight LEFT_k rows come before the PU, and index 7 is
    // LEFT_7. At (0, 16) of the CTU at X0 = 0 the left column is not read.
    case_begin("zorder_av1_own_program_ctu_32");
    cfg_log2 = 5;
    configure();
    start_core(260);
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    for (int i = 0; i < 8; i++)
      feed_one(exact_pu(0, 2*i, 16, 2, 4000 + 10*i, 50 + i, 0));
    zorder_probe(merge_pu(16, 0, 16, 16, 7), 4070, 57, "LEFT_0 to LEFT_7 before, index 7 is LEFT_7");
    zorder_probe(merge_pu(0, 16, 16, 16, 1), 0, 0, "X0 = 0: ABOVE_k alone, index 1 is empty");
    zorder_check("after the z-order cases in CTUs of 32 units");
    case_end();
    stop_core();

    // AVC macroblocks of 4 units at X0 = 0, 4 and 8: the median takes A alone when B and C are
    // above the picture, and the median of A, B and D for the 8x8 partition at (2, 2)
    case_begin("zorder_avc_program");
    cfg_log2 = 2;
    configure();
    start_ucode(int'(UC_AVC_SPATIAL));
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 2, 2, 5000, 60, 0));
    zorder_probe(amvp_pu(2, 0, 2, 2, 3), 5003, 60, "8x8 at (2, 0): A (1, 0) alone");
    feed_one(exact_pu(0, 2, 2, 2, 5010, 61, 0));
    zorder_probe(amvp_pu(2, 2, 2, 2, 0, 4), 5003, 64, "8x8 at (2, 2): median of A (1, 2), B and D");
    feed_one(make_record(ctu_header(4, 0), ctu_payload()));
    zorder_probe(amvp_pu(0, 0, 4, 4, 1), 5004, 60, "x = 0: A from the macroblock to the left");
    feed_one(make_record(ctu_header(8, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 2, 4, 5020, 63, 0));
    zorder_probe(amvp_pu(2, 0, 2, 4, 2), 5022, 63, "8x16 at (2, 0): A (1, 0) alone");
    zorder_check("after the AVC z-order cases");
    case_end();
    stop_core();
  endtask

  // AV1: distinct columns (review 4), weights (review 5), outer rows and the 32-row left column (O4)
  task automatic test_av1();
    tb_record_t records [$];
    tb_program  painter = neighbour(200);
    tb_program  stack = av1(260);
    int         test_index [4];
    int         mv [4][8];
    int         first;
    watchdog_cycles = 300000;
    cfg_log2 = 4;
    cfg_width = 64;
    cfg_dist[0] = 8'd2;
    cfg_dist[16] = 8'd2;
    power_up();
    load_program(painter);
    load_program(stack);
    load_image();
    configure();
    for (int e = 0; e < 256; e++)
      put_col_entry(40, e, '0);
    for (int slot = 0; slot < 8; slot++)
      clear_row_slot(slot);

    // Above row painted by our own program: eight column pairs per CTU
    start_core(200);
    for (int c = 0; c < 4; c++) begin
      int pattern [8] = c < 2 ? '{0, 1, 2, 3, 4, 5, 6, 7} : '{1, 2, 2, 3, 3, 3, 4, 1};
      records.push_back(make_record(ctu_header(16*c, 0), ctu_payload()));
      for (int k = 0; k < 8; k++) begin
        mv[c][k] = 1000*c + 10*pattern[k] + 1;
        records.push_back(make_record(pu_header(2*k, 0, 1, 15), mvd_payload(mv[c][k], -mv[c][k])));
      end
    end
    feed(records);
    wait_quiet();
    stop_core();

    case_begin("review4_distinct_columns_own_program");
    start_core(260);
    records.delete();
    records.push_back(make_record(ctu_header(0, 1, 1'b1), ctu_payload(0, 40, 0)));
    test_index = '{1, 7, 0, 2};
    for (int c = 0; c < 4; c++) begin
      records.push_back(make_record(ctu_header(16*c, 1, 1'b1, 1'b1, 1'b0, 1'b1), ctu_payload(0, 40, 0)));
      records.push_back(make_record(pu_header(0, 0, 15, 1, 1'b1, test_index[c]), mvd_payload()));
      records.push_back(make_record(pu_header(14, 0, 1, 15, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    end
    first = pending_results();
    feed(records);
    wait_quiet();
    expect_mv(first, 0, mv[0][1], -mv[0][1], "ABOVE_1 from the first gather");
    expect_mv(first + 2, 0, mv[1][7], -mv[1][7], "ABOVE_7 from the second gather");
    case_end();

    case_begin("review5_sort_by_weight_own_program");
    expect_mv(first + 4, 0, mv[2][3], -mv[2][3], "the candidate seen three times ranks first");
    expect_mv(first + 6, 0, mv[3][2], -mv[3][2], "equal weights keep their order");
    check_status("after the AV1 stack cases");
    case_end();
    stop_core();

    // Superblocks of 32 units: outer rows and the left column (O4), our own program
    case_begin("O4_outer_rows_and_left_column_own_program");
    cfg_log2 = 5;
    configure();
    start_core(260);
    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
    feed_one(exact_pu(0, 0, 32, 27, 500, 5, 0));
    feed_one(exact_pu(0, 27, 32, 2, 600, 6, 0));
    feed_one(exact_pu(0, 29, 32, 2, 700, 7, 0));
    feed_one(make_record(pu_header(0, 31, 31, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    feed_one(make_record(ctu_header(32, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 0)));
    feed_one(exact_pu(0, 0, 32, 16, 800, 8, 0));
    first = pending_results();
    feed_one(make_record(pu_header(0, 16, 1, 1, 1'b1, 3), mvd_payload()));
    feed_one(exact_pu(0, 18, 32, 9, 900, 9, 0));
    feed_one(exact_pu(0, 27, 32, 2, 1600, 16, 0));
    feed_one(exact_pu(0, 29, 32, 2, 1700, 17, 0));
    feed_one(make_record(pu_header(0, 31, 31, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    feed_one(make_record(ctu_header(0, 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1), ctu_payload(0, 0, 0)));
    feed_one(make_record(pu_header(0, 0, 1, 1, 1'b1, 0), mvd_payload()));
    feed_one(make_record(pu_header(31, 0, 0, 31, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    feed_one(make_record(ctu_header(32, 1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1), ctu_payload(0, 0, 0)));
    feed_one(make_record(pu_header(0, 0, 1, 1, 1'b1, 1), mvd_payload()));
    wait_quiet();
    expect_mv(first, 0, 700, 7, "left column row 30 of the superblock to the left");
    expect_mv(first + 5, 0, 700, 7, "row -3 of the superblock above");
    expect_mv(first + 7, 0, 1600, 16, "row -5 of the second superblock above");
    check_status("after the outer-row cases");
    case_end();
    stop_core();

    // The AV1 program: B, B1 and B0 in separate gathers (review 4), weights (review 5)
    case_begin("review4_av1_program_b_b1_b0");
    cfg_log2 = 4;
    configure();
    start_ucode(int'(UC_AV1));
    feed_one(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 40, 0)));
    for (int c = 0; c < 4; c++) begin
      int values [3];
      for (int k = 0; k < 3; k++)
        values[k] = c < 2 ? 3000 + 100*c + 10*k : 3000 + 100*c + (k == 0 ? 20 : 10);
      for (int k = 0; k < 3; k++)
        mv[c][k] = values[k];
      feed_one(make_record(ctu_header(16*c, 0, 1'b1, 1'b1), ctu_payload(0, 40, 0)));
      feed_one(exact_pu(0, 0, 1, 16, values[0], 1, 0));
      feed_one(make_record(pu_header(1, 0, 5, 15, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
      feed_one(exact_pu(7, 0, 1, 16, values[1], 1, 0));
      feed_one(exact_pu(8, 0, 1, 16, values[2], 1, 0));
      feed_one(make_record(pu_header(9, 0, 6, 15, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    end
    test_index = '{0, 2, 0, 1};
    first = pending_results();
    for (int c = 0; c < 4; c++) begin
      feed_one(make_record(ctu_header(16*c, 1, 1'b1, 1'b1, 1'b0, 1'b1), ctu_payload(1, 40, 0)));
      feed_one(make_record(pu_header(0, 0, 7, 1, 1'b1, test_index[c]), mvd_payload()));
      feed_one(make_record(pu_header(15, 0, 0, 15, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    end
    wait_quiet();
    expect_mv(first, 0, mv[0][0], 1, "B at column 0");
    expect_mv(first + 1, 0, mv[1][2], 1, "B0 at column 8");
    if (env.model.bank_conflict)
      env.fail("B, B1 and B0 met in one bank");
    check_status("after the AV1 program's columns");
    case_end();
    case_begin("review5_av1_program_weights");
    expect_mv(first + 2, 0, mv[2][1], 1, "B1 and B0 equal outrank B");
    expect_mv(first + 3, 0, mv[3][0], 1, "B after the heavier candidate");
    case_end();
    stop_core();

    // The AV1 program with one superblock per row, then two
    case_begin("O4_av1_program_one_superblock_per_row");
    cfg_log2 = 5;
    cfg_width = 32;
    configure();
    start_ucode(int'(UC_AV1));
    feed_one(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 40, 0)));
    feed_one(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 40, 0)));
    feed_one(exact_pu(0, 0, 32, 27, 510, 5, 0));
    feed_one(exact_pu(0, 27, 32, 2, 610, 6, 0));
    feed_one(exact_pu(0, 29, 32, 2, 710, 7, 0));
    feed_one(make_record(pu_header(0, 31, 31, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    first = pending_results();
    feed_one(make_record(ctu_header(0, 1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1), ctu_payload(2, 40, 0)));
    feed_one(make_record(pu_header(0, 0, 1, 1, 1'b1, 0), mvd_payload()));
    feed_one(make_record(pu_header(2, 0, 1, 1, 1'b1, 1), mvd_payload()));
    wait_quiet();
    expect_mv(first, 0, 710, 7, "row -3 of the superblock above");
    check_status("after one superblock per row");
    case_end();
    stop_core();

    case_begin("O4_av1_program_two_superblocks_per_row");
    cfg_width = 64;
    configure();
    start_ucode(int'(UC_AV1));
    feed_one(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 40, 0)));
    feed_one(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 40, 0)));
    feed_one(exact_pu(0, 0, 32, 27, 520, 5, 0));
    feed_one(exact_pu(0, 27, 32, 2, 620, 6, 0));
    feed_one(exact_pu(0, 29, 32, 2, 720, 7, 0));
    feed_one(make_record(pu_header(0, 31, 31, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    // Each superblock's outer rows go to the slot of its column (0 and 3) in an End record,
    // and the superblock below loads that slot from its CTU record.
    feed_one(end_record_saving(1'b0, 1'b1, 0));
    feed_one(make_record(ctu_header(32, 0, 1'b1, 1'b1), ctu_payload(3, 40, 0)));
    feed_one(exact_pu(0, 0, 32, 27, 530, 5, 0));
    feed_one(exact_pu(0, 27, 32, 2, 630, 6, 0));
    feed_one(exact_pu(0, 29, 32, 2, 730, 7, 0));
    feed_one(make_record(pu_header(0, 31, 31, 0, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    feed_one(end_record_saving(1'b0, 1'b1, 3));
    first = pending_results();
    feed_one(make_record(ctu_header(0, 1, 1'b1, 1'b1, 1'b0, 1'b1), ctu_payload(0, 40, 0)));
    feed_one(make_record(pu_header(0, 0, 1, 1, 1'b1, 0), mvd_payload()));
    feed_one(make_record(pu_header(31, 0, 0, 31, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
    feed_one(make_record(ctu_header(32, 1, 1'b1, 1'b1, 1'b0, 1'b1), ctu_payload(3, 40, 0)));
    feed_one(make_record(pu_header(0, 0, 1, 1, 1'b1, 0), mvd_payload()));
    wait_quiet();
    expect_mv(first, 0, 720, 7, "row -3 of the superblock above the first");
    expect_mv(first + 1, 0, 730, 7, "row -3 of the superblock above the second");
    case_end();
    stop_core();

    // Random AV1 traffic against the model
    case_begin("av1_program_random_traffic");
    cfg_log2 = 4;
    cfg_width = 64;
    configure();
    for (int b = 41; b < 46; b++)
      fill_col_block(b, 70, 400);
    start_ucode(int'(UC_AV1));
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 41, 0)));
    for (int row = 0; row < 2; row++)
      for (int c = 0; c < 4; c++) begin
        records.push_back(make_record(ctu_header(16*c, row, 1'b1, 1'b1, 1'b1, row > 0, c > 0 || row > 0),
                                      ctu_payload(5, 42 + (c % 4), 4*row + c)));
        random_ctu_pus(records, 1, 60, 50, 5, 1'b0, 1'b1);
      end
    records.push_back(end_record());
    feed(records);
    wait_quiet(120000);
    check_status("after random AV1 traffic");
    check_memory("random AV1 traffic");
    case_end();
    stop_core();

    // PRUNE adds weights saturating at 255 (review 5): the collocated centre entry, of weight
    // 200, in lanes 0 and 1 and the bottom-right entry, of weight 250, in lane 2. Lane 1 is
    // dropped and lane 0 weighs 400, so 255, and the SORT puts it ahead of lane 2; a sum kept
    // modulo 256 (144) would put it behind.
    case_begin("review5_weight_saturates_at_255");
    cfg_log2 = 4;
    cfg_width = 64;
    configure();
    load_program(weight_saturation(400));
    for (int e = 0; e < 256; e++)
      put_col_entry(47, e, '0);
    put_col_entry(47, 0, make_lane(700, -70, 0, 0, 1'b1, 1'b0, 0, 0, 200));
    put_col_entry(47, 33, make_lane(800, -80, 0, 0, 1'b1, 1'b0, 0, 0, 250));
    first = pending_results();
    start_core(400);
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 47, 0)));
    records.push_back(make_record(pu_header(0, 0, 3, 3), mvd_payload()));
    feed(records);
    wait_quiet();
    expect_mv(first, 0, 700, -70, "lane of weight 255 sorted first");
    expect_mv(first + 1, 0, 800, -80, "lane of weight 250 sorted second");
    check_status("after the weight saturation");
    case_end();
  endtask

  // AVC: median cases, temporal direct, random traffic with both programs
  task automatic test_avc();
    tb_record_t records [$];
    int         first;
    lane_t      unit;
    int         painted [2][8][3];
    watchdog_cycles = 250000;
    cfg_log2 = 2;
    cfg_width = 32;
    cfg_dist[0] = 8'd2;
    power_up();
    load_image();
    configure();

    case_begin("avc_median_cases");
    start_ucode(int'(UC_AVC_SPATIAL));
    // Row 0: A of the A-only case, then the B and C neighbours of the row below
    painted[0] = '{'{50, 50, 0}, '{0, 0, 0}, '{8, 0, 0}, '{0, 12, 0}, '{7, 7, 0}, '{50, 50, 1}, '{9, 9, 0}, '{2, 2, 0}};
    painted[1] = '{'{1, 2, 0}, '{4, 4, 0}, '{0, 0, 0}, '{100, 0, 1}, '{0, 0, 0}, '{1, 2, 0}, '{1, 1, 0}, '{0, 0, 0}};
    first = pending_results();
    for (int row = 0; row < 2; row++)
      for (int m = 0; m < 8; m++) begin
        feed_one(make_record(ctu_header(4*m, row), ctu_payload()));
        if ((row == 0 && m == 1) || (row == 1 && (m == 2 || m == 4 || m == 7)))
          feed_one(make_record(pu_header(0, 0, 3, 3, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, row == 0 ? 1 : 0), mvd_payload()));
        else
          feed_one(exact_pu(0, 0, 4, 4, painted[row][m][0], painted[row][m][1], painted[row][m][2]));
      end
    wait_quiet();
    expect_mv(first + 1, 0, 50, 50, "B and C unavailable: A");
    expect_mv(first + 10, 0, 4, 4, "median of A, B and C");
    expect_mv(first + 12, 0, 7, 7, "only B has the reference");
    expect_mv(first + 15, 0, 2, 2, "D replaces C beyond the right edge");
    check_status("after the median cases");
    case_end();
    stop_core();

    case_begin("avc_temporal_direct");
    for (int e = 0; e < 256; e++)
      put_col_entry(50, e, '0);
    unit = make_lane(40, -20, 0, 0, 1'b1, 1'b0, 0, 0, 4);
    put_col_entry(50, 0, unit);
    start_ucode(int'(UC_AVC_TEMPORAL));
    records.delete();
    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 50, 0)));
    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 50, 0)));
    records.push_back(make_record(pu_header(0, 0, 3, 3, 1'b1), mvd_payload()));
    records.push_back(make_record(ctu_header(4, 0), ctu_payload()));
    records.push_back(make_record(pu_header(0, 0, 3, 3, 1'b1), mvd_payload()));
    first = pending_results();
    feed(records);
    wait_quiet();
    expect_mv(first, 0, 20, -10, "scaled collocated MV");
    expect_mv(first, 1, -20, 10, "mv1 = mv0 - mvCol");
    expect_mv(first + 1, 0, 0, 0, "missing collocated block");
    expect_mv(first + 1, 1, 0, 0, "missing collocated block");
    if (first + 1 < env.received.size() && env.received[first + 1][73:72] !== 2'b11)
      env.fail("a missing collocated block does not give both lists");
    check_status("after temporal direct");
    case_end();
    stop_core();

    // Random traffic: all bi-predicted on reference 0, direct only where A can exist
    case_begin("avc_random_traffic");
    cfg_nref_m1 = 0;
    cfg_width = 64;
    configure();
    for (int b = 51; b < 56; b++)
      fill_col_block(b, 70, 300);
    for (int run_index = 0; run_index < 2; run_index++) begin
      start_ucode(run_index == 0 ? int'(UC_AVC_SPATIAL) : int'(UC_AVC_TEMPORAL));
      records.delete();
      records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 51, 0)));
      for (int row = 0; row < 3; row++)
        for (int m = 0; m < 16; m++) begin
          int split = env.rng.range(0, 3);
          records.push_back(make_record(ctu_header(4*m, row, m % 4 == 0, m % 4 == 0, m > 0 || row > 0),
                                        ctu_payload(0, 52 + m % 4, 16*row + m)));
          for (int part = 0; part < (split == 0 ? 1 : split == 3 ? 4 : 2); part++) begin
            int x = split == 2 ? 2*part : split == 3 ? 2*(part % 2) : 0;
            int y = split == 1 ? 2*part : split == 3 ? 2*(part / 2) : 0;
            int w = split == 0 || split == 1 ? 4 : 2;
            int h = split == 0 || split == 2 ? 4 : 2;
            tb_record_t record = random_pu(x, y, w, h, 0, 0, 3, 1'b1);
            if (4*m + x > 0 && env.rng.chance(40))
              record.header[39] = 1'b1;
            records.push_back(record);
          end
        end
      records.push_back(end_record());
      feed(records);
      wait_quiet(120000);
      check_status("after random AVC traffic");
      check_memory("random AVC traffic");
      stop_core();
    end
    case_end();
  endtask

  // Constrained-random microcode after a preamble that leaves every store the body can read known
  function automatic bit [31:0] random_slot_a();
    int pick = env.rng.range(0, 99);
    if (pick < 45)
      return op_gather(env.rng.range(0, 3), env.rng.range(0, 1), random_position(), random_position(),
                       random_position(), random_position());
    if (pick < 60)
      return op_store(env.rng.range(0, 3));
    if (pick < 62)
      return op_seed();
    if (pick < 64)
      return op_colfill();
    if (pick < 66)
      return op_colswap();
    if (pick < 68)
      return op_wbflush();
    if (pick < 69)
      return op_rowload();
    return 32'd0;
  endfunction

  function automatic int random_position();
    int code = env.rng.range(0, 28);
    return code == 28 ? P_ZERO : code;
  endfunction

  task automatic test_random();
    tb_program  body = new(0);
    tb_record_t records [$];
    int         pus = 40;
    watchdog_cycles = 150000;
    cfg_log2 = 4;
    cfg_width = 32;
    for (int k = 0; k < 32; k++)
      cfg_dist[k] = 8'(env.rng.chance(50) ? env.rng.range(1, 3) : -env.rng.range(1, 3));
    power_up();
    configure();
    for (int b = 60; b < 63; b++)
      for (int e = 0; e < 256; e++) begin
        lane_t unit = random_col_unit(75, 300);
        unit[87:80] = 8'(env.rng.chance(50) ? env.rng.range(1, 3) : -env.rng.range(1, 3));
        unit[95:88] = 8'(env.rng.chance(50) ? env.rng.range(1, 3) : -env.rng.range(1, 3));
        put_col_entry(b, e, unit);
      end
    for (int k = 0; k < 32; k++)
      put_beat(cfg_row_base + 32'(512*7 + 16*k), {32'h0, random_col_unit(70, 300)});

    // Preamble: two CTUs of row 0 stored whole, row 1 seeded behind a corner from column 15
    body.add(0, 0, op_clear(0), ctl_recv());
    body.add(op_seed(), 0, op_clear(3));
    body.add(op_colfill());
    body.add(op_colswap(), 0, 0, ctl_recv());
    body.add(op_gather(1, 0, P_ZERO, P_COL_CTR, P_COL_BR));
    body.add(op_gather(1, 1, P_NONE));
    body.add(0, op_mvdadd(2, 1, 1'b0));
    body.add(op_store(2), 0, 0, ctl_recv());
    body.add(op_seed());
    body.add(op_colfill());
    body.add(op_colswap(), 0, 0, ctl_recv());
    body.add(op_gather(1, 0, P_COL_BR, P_ZERO));
    body.add(0, op_mvdadd(2, 1, 1'b1));
    body.add(op_store(2), 0, 0, ctl_recv());
    body.add(op_seed(), 0, 0, ctl_recv());
    body.add(op_seed());
    body.add(op_colfill());
    body.add(op_rowload(), 0, 0, ctl_setmask(int'(env.rng.next() & 32'h0FFFFFFF)));
    records.push_back(make_record(ctu_header(0, 0), ctu_payload(7, 60, 0)));
    records.push_back(make_record(pu_header(0, 0, 15, 15), mvd_payload(11, -7)));
    records.push_back(make_record(ctu_header(16, 0), ctu_payload(7, 61, 1)));
    records.push_back(make_record(pu_header(0, 0, 15, 15, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b1, 1, 2), mvd_payload(-30, 12, 5, 9)));
    records.push_back(make_record(ctu_header(0, 1), ctu_payload(7, 62, 2)));
    records.push_back(make_record(ctu_header(16, 1), ctu_payload(7, 62, 3)));

    // Body: a PU record, then a few random words
    for (int pu = 0; pu < pus; pu++) begin
      int words = env.rng.range(2, 9);
      int size = 1 << env.rng.range(0, 3);
      int x = size * env.rng.range(0, 16 / size - 1);
      int y = size * env.rng.range(0, 16 / size - 1);
      records.push_back(random_pu(x, y, size, size, 40, 10, 0));
      body.add(0, 0, 0, ctl_recv());
      for (int w = 0; w < words; w++) begin
        bit [31:0] a = random_slot_a();
        bit [31:0] b = 0;
        bit [31:0] c = 0;
        bit [31:0] control = 0;
        bit        used [4];
        int        pick;
        foreach (used[r])
          used[r] = 1'b0;
        if (a[31:27] == 5'd1)
          used[a[26:25]] = 1'b1;
        pick = env.rng.range(0, 99);
        if (pick < 60) begin
          int vd = env.rng.range(0, 3);
          if (!used[vd]) begin
            used[vd] = 1'b1;
            if (pick < 40) begin
              int mode = env.rng.range(0, 2);
              int lists = mode == 0 ? env.rng.range(1, 2) : env.rng.range(1, 3);
              b = op_scale(vd, env.rng.range(0, 3), mode, lists, env.rng.chance(50), env.rng.range(0, 2));
            end else begin
              b = op_mvdadd(vd, env.rng.range(0, 3), env.rng.chance(50));
            end
          end
        end
        pick = env.rng.range(0, 109);
        if (pick < 100) begin
          int vd = env.rng.range(0, 3);
          int va = env.rng.range(0, 3);
          int vb = env.rng.range(0, 3);
          if (pick < 12)
            c = op_send(va);
          else if (!used[vd]) begin
            if (pick < 26)
              c = op_prune(vd, va, env.rng.chance(40));
            else if (pick < 36) begin
              int first = env.rng.range(0, 7);
              c = op_sort(vd, va, first, env.rng.range(first, 7));
            end else if (pick < 48)
              c = op_fillz(vd, va, env.rng.range(0, 8), env.rng.range(1, 3), env.rng.chance(50));
            else if (pick < 66)
              c = op_select(vd, va, vb, env.rng.range(0, 3), env.rng.range(0, 7));
            else if (pick < 76)
              c = op_concat(vd, va, vb);
            else if (pick < 86)
              c = op_median(vd, va, env.rng.range(0, 1), 1'b0);
            else if (pick < 93)
              c = op_move(vd, va);
            else
              c = op_clear(vd);
          end
        end
        pick = env.rng.range(0, 99);
        if (pick < 12 && w + 2 < words) begin
          string target = $sformatf("skip%0d_%0d", pu, w);
          int cond = env.rng.range(0, 7);
          body.add_to(target, a, b, c, ctl_branch(0, cond, env.rng.range(0, 3), env.rng.range(0, 3),
                                                  env.rng.range(0, 7), env.rng.range(0, 7),
                                                  cond >= 4 && cond <= 5 ? env.rng.range(0, 13) : env.rng.range(0, 8)));
          body.add(random_slot_a(), 0, op_send(env.rng.range(0, 3)));
          body.label(target);
          w++;
        end else begin
          if (pick < 18 && c[31:27] != 5'd1)
            control = ctl_setmask(int'(env.rng.next() & 32'h0FFFFFFF));
          else if (pick < 20)
            control = ctl_sync();
          body.add(a, b, c, control);
        end
      end
    end
    body.add(0, 0, op_send(0), ctl_halt());
    body.finish();
    $display("random program of %0d words", body.words.size());
    if (body.words.size() > 512)
      env.fail("the random program does not fit the microcode memory");
    load_program(body);

    case_begin("random_microcode");
    start_core(0);
    feed(records);
    wait_quiet(100000);
    check_status("after the random program");
    check_memory("the random program");
    case_end();
  endtask
