// Shared testbench state, stimulus helpers and microword encoding
package mvp_tb_pkg;
  import mvp_model_pkg::*;

  // Generator of our own, so that both simulators draw the same stimulus
  class tb_rand;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ 32'(seed * 747796405 + 1);
      if (state == 0)
        state = 32'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  typedef struct packed {
    bit [63:0] header;
    bit [63:0] payload;
  } tb_record_t;

  class tb_env;
    mvp_model model;
    mvp_mem   mem;
    tb_rand   rng;
    int       errors = 0;
    longint   cycle = 0;
    bit       verbose = 0;

    // Record source
    bit [63:0] beats [$];
    int        gap_percent = 0;
    int        beats_accepted = 0;
    bit        first_beat_seen = 0;
    longint    first_beat_cycle = 0;
    bit        source_flush = 0;

    // Result sink
    int           ready_percent = 100;
    bit           ready_scripted = 0;
    bit           ready_script [$];
    int           results_seen = 0;
    longint       last_result_cycle = 0;
    logic [127:0] received [$];

    // AXI4 subordinate
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int r_gap_percent = 0;
    int r_delay_min = 2;
    int r_delay_max = 2;
    int b_delay_min = 2;
    int b_delay_max = 2;
    int read_bursts = 0;
    int write_bursts = 0;
    int read_open = 0;
    int write_open = 0;
    int drained_beats = 0;
    int error_responses = 0;

    // Control seen on the Lite port since power-on
    bit run_written = 0;

    function new(int seed);
      rng = new(seed);
      mem = new();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR [cycle %0d] %s", cycle, text);
    endfunction

    function void push_records(tb_record_t records [$]);
      foreach (records[i]) begin
        model.push_record(records[i].header, records[i].payload);
        beats.push_back(records[i].header);
        beats.push_back(records[i].payload);
      end
      model.run();
    endfunction
  endclass

  tb_env env;

  // Records
  function automatic bit [63:0] pu_header(int x, int y, int w_m1, int h_m1, bit merge = 1'b0,
                                          int merge_idx = 0, bit mvp0 = 1'b0, bit mvp1 = 1'b0,
                                          bit use0 = 1'b1, bit use1 = 1'b0, int ref0 = 0,
                                          int ref1 = 0, bit intra = 1'b0);
    return {4'd1, 5'(x), 5'(y), 5'(w_m1), 5'(h_m1), merge, 3'(merge_idx), mvp0, mvp1, use0, use1,
            4'(ref0), 4'(ref1), intra, 23'd0};
  endfunction

  function automatic bit [63:0] mvd_payload(int mvd0_x = 0, int mvd0_y = 0, int mvd1_x = 0, int mvd1_y = 0);
    return {16'(mvd1_y), 16'(mvd1_x), 16'(mvd0_y), 16'(mvd0_x)};
  endfunction

  function automatic bit [63:0] ctu_header(int x0, int row, bit fill = 1'b0, bit swap = 1'b0,
                                           bit flush = 1'b0, bit row_load = 1'b0,
                                           bit row_save = 1'b0);
    return {4'd2, 10'(x0), 10'(row), fill, swap, flush, row_load, row_save, 35'd0};
  endfunction

  function automatic bit [63:0] ctu_payload(int row_index = 0, int fill_index = 0, int wb_index = 0);
    return {16'd0, 16'(wb_index), 16'(fill_index), 16'(row_index)};
  endfunction

  function automatic tb_record_t make_record(bit [63:0] header, bit [63:0] payload);
    tb_record_t record;
    record.header = header;
    record.payload = payload;
    return record;
  endfunction

  function automatic tb_record_t end_record();
    return make_record({4'd3, 60'd0}, 64'd0);
  endfunction

  // End record that asks for the write-back or the outer-row save of the CTU just finished
  function automatic tb_record_t end_record_saving(bit flush, bit row_save, int row_index = 0,
                                                   int wb_index = 0);
    return make_record({4'd3, 22'd0, flush, 1'b0, row_save, 35'd0},
                       {16'd0, 16'(wb_index), 16'd0, 16'(row_index)});
  endfunction

  // Lane and unit values
  function automatic lane_t make_lane(int mv0_x, int mv0_y, int mv1_x = 0, int mv1_y = 0,
                                      bit use0 = 1'b1, bit use1 = 1'b0, int ref0 = 0, int ref1 = 0,
                                      int td0 = 0, int td1 = 0, bit lt0 = 1'b0, bit lt1 = 1'b0,
                                      bit avail = 1'b1);
    lane_t l = '0;
    l[15:0] = 16'(mv0_x);
    l[31:16] = 16'(mv0_y);
    l[47:32] = 16'(mv1_x);
    l[63:48] = 16'(mv1_y);
    l[67:64] = 4'(ref0);
    l[71:68] = 4'(ref1);
    l[72] = use0;
    l[73] = use1;
    l[74] = lt0;
    l[75] = lt1;
    l[78] = avail;
    l[87:80] = 8'(td0);
    l[95:88] = 8'(td1);
    return l;
  endfunction

  // Microword slots: op[31:27] vd[26:25] va[24:23] vb[22:21] imm[20:0]
  function automatic bit [31:0] slot(int op, int vd = 0, int va = 0, int vb = 0, int imm = 0);
    return {5'(op), 2'(vd), 2'(va), 2'(vb), 21'(imm)};
  endfunction

  // Position codes
  localparam int P_NONE = 0;
  localparam int P_A0 = 1;
  localparam int P_A1 = 2;
  localparam int P_A = 3;
  localparam int P_B0 = 4;
  localparam int P_B1 = 5;
  localparam int P_B = 6;
  localparam int P_CORNER = 7;
  localparam int P_COL_BR = 8;
  localparam int P_COL_CTR = 9;
  localparam int P_ABOVE = 10;
  localparam int P_LEFT = 18;
  localparam int P_OUTER3 = 26;
  localparam int P_OUTER5 = 27;
  localparam int P_ZERO = 31;

  // Slot A
  function automatic bit [31:0] op_gather(int vd, int quad, int p0, int p1 = 0, int p2 = 0, int p3 = 0);
    return slot(1, vd, quad, 0, p0 | (p1 << 5) | (p2 << 10) | (p3 << 15));
  endfunction
  function automatic bit [31:0] op_store(int va);  return slot(2, 0, va);  endfunction
  function automatic bit [31:0] op_seed();         return slot(3);         endfunction
  function automatic bit [31:0] op_colfill();      return slot(4);         endfunction
  function automatic bit [31:0] op_colswap();      return slot(5);         endfunction
  function automatic bit [31:0] op_wbflush();      return slot(6);         endfunction
  function automatic bit [31:0] op_rowload();      return slot(7);         endfunction
  function automatic bit [31:0] op_rowsave();      return slot(8);         endfunction

  // Slot B
  localparam int SC_SPATIAL = 0;
  localparam int SC_TEMPORAL = 1;
  localparam int SC_DIRECT = 2;
  localparam int STD_HEVC = 0;
  localparam int STD_AVC = 1;
  localparam int STD_AV1 = 2;

  function automatic bit [31:0] op_scale(int vd, int va, int mode, int lists, bit from_rec, int standard);
    return slot(1, vd, va, 0, mode | (lists << 2) | (int'(from_rec) << 4) | (standard << 5));
  endfunction
  function automatic bit [31:0] op_mvdadd(int vd, int va, bit clip_range);
    return slot(2, vd, va, 0, int'(clip_range));
  endfunction

  // Slot C
  function automatic bit [31:0] op_prune(int vd, int va, bit accumulate = 1'b0);
    return slot(1, vd, va, 0, int'(accumulate));
  endfunction
  function automatic bit [31:0] op_sort(int vd, int va, int first, int last);
    return slot(2, vd, va, 0, first | (last << 4));
  endfunction
  function automatic bit [31:0] op_fillz(int vd, int va, int below, int lists, bit count_refs);
    return slot(3, vd, va, 0, below | (lists << 4) | (int'(count_refs) << 6));
  endfunction
  function automatic bit [31:0] op_select(int vd, int va, int vb, int mode, int lane = 0);
    return slot(4, vd, va, vb, mode | (lane << 2));
  endfunction
  function automatic bit [31:0] op_concat(int vd, int va, int vb); return slot(5, vd, va, vb); endfunction
  function automatic bit [31:0] op_median(int vd, int va, int list, bit smallest_ref);
    return slot(6, vd, va, 0, list | (int'(smallest_ref) << 1));
  endfunction
  function automatic bit [31:0] op_send(int va);          return slot(7, 0, va);   endfunction
  function automatic bit [31:0] op_move(int vd, int va);  return slot(8, vd, va);  endfunction
  function automatic bit [31:0] op_clear(int vd);         return slot(9, vd);      endfunction

  // Control field
  localparam int C_PAIR = 0;
  localparam int C_NOT_PAIR = 1;
  localparam int C_COUNT_GE = 2;
  localparam int C_COUNT_LT = 3;
  localparam int C_FLAG = 4;
  localparam int C_NOT_FLAG = 5;
  localparam int C_LANE = 6;
  localparam int C_NOT_LANE = 7;

  localparam int F_PU = 0;
  localparam int F_CTU = 1;
  localparam int F_END = 2;
  localparam int F_MERGE = 3;
  localparam int F_USE0 = 4;
  localparam int F_USE1 = 5;
  localparam int F_FILL = 6;
  localparam int F_SWAP = 7;
  localparam int F_FLUSH = 8;
  localparam int F_ROW_LOAD = 9;
  localparam int F_ROW_SAVE = 10;
  localparam int F_INTRA = 11;
  localparam int F_ROW0 = 12;
  localparam int F_X0_ZERO = 13;

  function automatic bit [31:0] ctl_jump(int target);
    return {4'd1, 9'(target), 19'd0};
  endfunction
  function automatic bit [31:0] ctl_branch(int target, int cond, int va = 0, int vb = 0, int i = 0,
                                           int j = 0, int n = 0);
    return {4'd2, 9'(target), 3'(cond), 2'(va), 2'(vb), 4'(i), 4'(j), 4'(n)};
  endfunction
  function automatic bit [31:0] ctl_recv();            return {4'd3, 28'd0};        endfunction
  function automatic bit [31:0] ctl_setmask(int mask); return {4'd4, 28'(mask)};    endfunction
  function automatic bit [31:0] ctl_halt();            return {4'd5, 28'd0};        endfunction
  function automatic bit [31:0] ctl_sync();            return {4'd6, 28'd0};        endfunction

  // Bit of pair (i, j) in the prune mask for eight lanes
  function automatic int pair_bit(int i, int j);
    int index = 0;
    for (int a = 0; a < i; a++)
      index += 7 - a;
    return 1 << (index + j - i - 1);
  endfunction

  // A program under construction, placed from a base address
  class tb_program;
    int         base;
    bit [127:0] words [$];
    int         fixups [$];
    string      fixup_labels [$];
    int         labels [string];

    function new(int base);
      this.base = base;
    endfunction

    function int here();
      return (base + words.size()) % 512;
    endfunction

    function void add(bit [31:0] a = 0, bit [31:0] b = 0, bit [31:0] c = 0, bit [31:0] control = 0);
      words.push_back({a, b, c, control});
    endfunction

    function void label(string name);
      labels[name] = here();
    endfunction

    // Branch or jump to a label that may come later
    function void add_to(string target, bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] control);
      fixups.push_back(words.size());
      fixup_labels.push_back(target);
      add(a, b, c, control);
    endfunction

    function void finish();
      foreach (fixups[i]) begin
        if (!labels.exists(fixup_labels[i]))
          $display("ERROR program label %s is missing", fixup_labels[i]);
        else
          words[fixups[i]][27:19] = 9'(labels[fixup_labels[i]]);
      end
    endfunction
  endclass

endpackage
