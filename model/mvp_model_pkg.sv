// Instruction-level reference model of the motion vector predictor
package mvp_model_pkg;

  typedef bit [95:0] lane_t;
  typedef bit [79:0] unit_t;

  typedef struct packed {
    bit [31:0]   addr;
    bit [15:0]   known;
    bit [2047:0] data;
  } mvp_burst_t;

  // Sparse memory of 128-bit beats
  class mvp_mem;
    bit [127:0] beats [bit [27:0]];
    bit         unknown [bit [27:0]];
    bit         errors [bit [27:0]];

    function logic [127:0] read(logic [31:0] addr);
      if (beats.exists(addr[31:4]))
        return beats[addr[31:4]];
      return '0;
    endfunction

    function void write(logic [31:0] addr, logic [127:0] data, logic [15:0] strb);
      bit [127:0] merged;
      if (is_error(addr))
        return;
      merged = read(addr);
      for (int b = 0; b < 16; b++)
        if (strb[b] === 1'b1)
          merged[8*b +: 8] = data[8*b +: 8];
      beats[addr[31:4]] = merged;
      if (strb == 16'hffff && unknown.exists(addr[31:4]))
        unknown.delete(addr[31:4]);
    endfunction

    // A beat whose value the specification leaves open (an unwritten scratch entry)
    function void write_unknown(logic [31:0] addr);
      if (is_error(addr))
        return;
      beats[addr[31:4]] = '0;
      unknown[addr[31:4]] = 1'b1;
    endfunction

    function bit is_known(logic [31:0] addr);
      return !unknown.exists(addr[31:4]);
    endfunction

    function bit is_error(logic [31:0] addr);
      return errors.exists(addr[31:4]);
    endfunction

    function void set_error(logic [31:0] addr);
      errors[addr[31:4]] = 1'b1;
    endfunction

    function void clear_errors();
      errors.delete();
    endfunction

    function mvp_mem copy();
      mvp_mem other = new();
      foreach (beats[k])
        other.beats[k] = beats[k];
      foreach (unknown[k])
        other.unknown[k] = 1'b1;
      foreach (errors[k])
        other.errors[k] = 1'b1;
      return other;
    endfunction

    // Count differences against another image, printing the first few
    function int compare(mvp_mem expected, string label, int limit = 8);
      int count = 0;
      bit [27:0] keys [bit [27:0]];
      foreach (beats[k])
        keys[k] = k;
      foreach (expected.beats[k])
        keys[k] = k;
      foreach (keys[k]) begin
        bit [31:0] addr = {k, 4'h0};
        logic [127:0] seen = read(addr);
        if (!expected.is_known(addr))
          continue;
        if (seen !== expected.read(addr)) begin
          count++;
          if (count <= limit)
            $display("ERROR %s memory at %h: expected %h, seen %h", label, addr,
                     expected.read(addr), seen);
        end
      end
      return count;
    endfunction
  endclass

  // Lane fields
  function automatic bit [15:0] lane_mv(lane_t l, int list, int comp);
    return l[32*list + 16*comp +: 16];
  endfunction

  function automatic bit [3:0] lane_ref(lane_t l, int list);
    return l[64 + 4*list +: 4];
  endfunction

  function automatic bit lane_use(lane_t l, int list);
    return l[72 + list];
  endfunction

  function automatic bit lane_lt(lane_t l, int list);
    return l[74 + list];
  endfunction

  function automatic bit lane_col(lane_t l);
    return l[76];
  endfunction

  function automatic bit lane_avail(lane_t l);
    return l[78];
  endfunction

  function automatic bit [7:0] lane_td(lane_t l, int list);
    return l[80 + 8*list +: 8];
  endfunction

  function automatic bit lanes_equal(lane_t a, lane_t b);
    if (a[73:72] != b[73:72])
      return 1'b0;
    for (int list = 0; list < 2; list++)
      if (lane_use(a, list))
        if (a[32*list +: 32] != b[32*list +: 32] || lane_ref(a, list) != lane_ref(b, list))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic int clip(longint low, longint high, longint value);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  // Distance scaling of one MV component, with AVC rounding for standard 1 and HEVC rounding otherwise
  function automatic bit [15:0] scale_component(bit [15:0] mv, int td, int tb, int standard);
    int tx;
    int factor;
    longint product;
    longint magnitude;
    longint scaled;
    td = clip(-128, 127, longint'(td));
    tb = clip(-128, 127, longint'(tb));
    tx = (16384 + ((td < 0 ? -td : td) / 2)) / td;
    if (standard == 1) begin
      factor = clip(-1024, 1023, (longint'(tb) * tx + 32) >>> 6);
      product = longint'(factor) * longint'($signed(mv));
      scaled = (product + 128) >>> 8;
    end else begin
      factor = clip(-4096, 4095, (longint'(tb) * tx + 32) >>> 6);
      product = longint'(factor) * longint'($signed(mv));
      magnitude = product < 0 ? -product : product;
      scaled = (magnitude + 127) >>> 8;
      if (product < 0)
        scaled = -scaled;
    end
    return 16'(clip(-32768, 32767, scaled));
  endfunction

  class mvp_model;
    int     lanes;
    mvp_mem mem;
    bit     trace = 1'b0;

    // Microcode
    bit [127:0] ucode [512];
    bit         ucode_known [512];

    // Configuration copies
    bit [8:0]  start_pc;
    int        ctu_log2;
    int        ctu_size;
    int        nref_m1;
    int        pic_width;
    bit [31:0] col_base;
    bit [31:0] wb_base;
    bit [31:0] row_base;
    int        distance [32];

    // Sequencer and STATUS
    bit [8:0]  pc;
    bit        stop_req;
    bit        running;
    bit        halted;
    bit        word_error;
    bit        bank_conflict;
    bit        axi_rd_err;
    bit        axi_wr_err;
    bit [15:0] result_count;
    bit [7:0]  seq;
    int        words_issued = 0;

    // Faults of the program or the bench, not of the block
    int        model_errors = 0;

    // Records
    bit [63:0] fifo_header [$];
    bit [63:0] fifo_payload [$];
    int        last_type;
    bit [63:0] pu_header;
    bit [63:0] pu_payload;
    bit [63:0] ctu_header;
    bit [63:0] ctu_payload;
    bit [63:0] end_header;
    bit [63:0] index_payload;

    // Vector state
    lane_t     vreg [4][16];
    bit [27:0] pair_mask;

    // Neighbour stores, with a flag for entries whose content is open
    unit_t above [1024];
    bit    above_known [1024];
    unit_t left_col [32];
    bit    left_known [32];
    unit_t above_left [64];
    bit    above_left_known [64];
    unit_t corner;
    bit    corner_known;
    lane_t colloc [2][256];
    bit    colloc_known [2][256];
    bit    half;
    lane_t scratch [128];
    bit    scratch_known [128];

    // Outputs: result words, and the AXI4 bursts in issue order
    logic [127:0] results [$];
    mvp_burst_t   wr_log [$];
    bit [31:0]    rd_log [$];

    function new(int lanes, mvp_mem mem);
      this.lanes = lanes;
      this.mem = mem;
      power_on();
    endfunction

    // A copy for looking ahead, with its own memory image
    function mvp_model clone();
      mvp_model copy = new this;
      copy.mem = mem.copy();
      return copy;
    endfunction

    function void note_error(string text);
      model_errors++;
      $display("ERROR model: %s (pc %0d)", text, pc);
    endfunction

    function void power_on();
      foreach (ucode_known[w])
        ucode_known[w] = 1'b0;
      start_pc = '0;
      ctu_log2 = 0;
      ctu_size = 1;
      nref_m1 = 0;
      pic_width = 0;
      col_base = '0;
      wb_base = '0;
      row_base = '0;
      foreach (distance[k])
        distance[k] = 0;
      running = 1'b0;
      halted = 1'b0;
      word_error = 1'b0;
      bank_conflict = 1'b0;
      axi_rd_err = 1'b0;
      axi_wr_err = 1'b0;
      result_count = '0;
      seq = '0;
      pair_mask = '0;
      foreach (vreg[r, l])
        vreg[r][l] = '0;
      half = 1'b0;
      forget_stores();
      core_reset();
    endfunction

    // rst_n alone: the stores keep their contents
    function void core_reset();
      running = 1'b0;
      stop_req = 1'b0;
      fifo_header.delete();
      fifo_payload.delete();
      results.delete();
      wr_log.delete();
      rd_log.delete();
      last_type = -1;
    endfunction

    // After a reset in mid-traffic the stores hold whatever the block had finished
    function void forget_stores();
      foreach (above_known[c])
        above_known[c] = 1'b0;
      foreach (left_known[r])
        left_known[r] = 1'b0;
      foreach (above_left_known[d])
        above_left_known[d] = 1'b0;
      corner_known = 1'b0;
      foreach (colloc_known[h, e])
        colloc_known[h][e] = 1'b0;
      foreach (scratch_known[e])
        scratch_known[e] = 1'b0;
    endfunction

    function void write_ucode(int word, logic [127:0] data);
      ucode[word] = data;
      ucode_known[word] = 1'b1;
    endfunction

    function void start(logic [8:0] start_pc, logic [31:0] config_reg, logic [31:0] pic_width,
                        logic [31:0] col_base, logic [31:0] wb_base, logic [31:0] row_base,
                        logic [7:0] distance [32]);
      this.start_pc = start_pc;
      ctu_log2 = int'(config_reg[2:0]);
      ctu_size = 1 << ctu_log2;
      nref_m1 = int'(config_reg[7:4]);
      this.pic_width = int'(pic_width[10:0]);
      this.col_base = {col_base[31:8], 8'h00};
      this.wb_base = {wb_base[31:8], 8'h00};
      this.row_base = {row_base[31:8], 8'h00};
      foreach (distance[k])
        this.distance[k] = int'($signed(distance[k]));
      pc = start_pc;
      running = 1'b1;
      stop_req = 1'b0;
      halted = 1'b0;
      word_error = 1'b0;
      bank_conflict = 1'b0;
      axi_rd_err = 1'b0;
      axi_wr_err = 1'b0;
      result_count = '0;
      seq = '0;
      last_type = -1;
    endfunction

    function void request_stop();
      stop_req = 1'b1;
    endfunction

    function void push_record(logic [63:0] header, logic [63:0] payload);
      fifo_header.push_back(header);
      fifo_payload.push_back(payload);
    endfunction

    // Execute until a RECV finds no record, a HALT, or a word error
    function void run();
      int guard = 0;
      while (running) begin
        if (!step())
          break;
        guard++;
        if (guard > 2000000) begin
          note_error("program runs without taking records");
          running = 1'b0;
        end
      end
    endfunction

    // Record fields
    function int rec_x();       return int'(pu_header[59:55]);                       endfunction
    function int rec_y();       return int'(pu_header[54:50]);                       endfunction
    function int rec_w();       return int'(pu_header[49:45]) + 1;                   endfunction
    function int rec_h();       return int'(pu_header[44:40]) + 1;                   endfunction
    function int rec_ref(int list); return int'(pu_header[31 - 4*list -: 4]);        endfunction
    function bit rec_use(int list); return pu_header[33 - list];                     endfunction
    function bit rec_intra();   return pu_header[23];                                endfunction
    function bit [15:0] rec_mvd(int list, int comp); return pu_payload[32*list + 16*comp +: 16]; endfunction
    function int rec_x0();      return int'(ctu_header[59:50]);                      endfunction
    function int rec_ctu_row(); return int'(ctu_header[49:40]);                      endfunction

    function bit record_flag(int n);
      bit is_pu = last_type == 1;
      bit is_ctu = last_type == 2;
      case (n)
        0: return is_pu;
        1: return is_ctu;
        2: return last_type == 3;
        3: return is_pu && pu_header[39];
        4: return is_pu && pu_header[33];
        5: return is_pu && pu_header[32];
        6: return is_ctu && ctu_header[39];
        7: return is_ctu && ctu_header[38];
        8: return (is_ctu && ctu_header[37]) || (last_type == 3 && end_header[37]);
        9: return is_ctu && ctu_header[36];
        10: return (is_ctu && ctu_header[35]) || (last_type == 3 && end_header[35]);
        11: return is_pu && pu_header[23];
        12: return is_ctu && ctu_header[49:40] == 0;
        13: return is_ctu && ctu_header[59:50] == 0;
        default: return 1'b0;
      endcase
    endfunction

    // Neighbour geometry
    function int zorder(int u, int v);
      int z = 0;
      for (int b = 0; b < 5; b++) begin
        z |= ((u >> b) & 1) << (2*b);
        z |= ((v >> b) & 1) << (2*b + 1);
      end
      return z;
    endfunction

    // Position rules apart from the stored unit's own availability
    function bit position_ok(int u, int v, bit outer);
      int column = rec_x0() + u;
      if (column < 0 || column >= pic_width)
        return 1'b0;
      if (v < 0) begin
        if (rec_ctu_row() == 0)
          return 1'b0;
        if (outer && rec_y() != 0)
          return 1'b0;
      end
      if (u < 0 && (rec_x0() == 0 || v >= ctu_size))
        return 1'b0;
      if (u >= ctu_size && v >= 0)
        return 1'b0;
      if (v >= ctu_size)
        return 1'b0;
      if (u >= 0 && v >= 0 && zorder(u, v) >= zorder(rec_x(), rec_y()))
        return 1'b0;
      return 1'b1;
    endfunction

    function lane_t spatial_lane(unit_t stored);
      lane_t l;
      if (!stored[78])
        return '0;
      l = {8'd0, 8'd2, stored};
      l[76] = 1'b0;
      return l;
    endfunction

    // An intra PU stores unavailable units, all zeros
    function unit_t unit_of(lane_t l, bit intra);
      unit_t stored = l[79:0];
      stored[78] = l[72] | l[73];
      if (intra)
        stored = '0;
      return stored;
    endfunction

    function int above_bank(int column);
      return (column + column / 4) % 4;
    endfunction

    // GATHER vd, quad q
    function void do_gather(int vd, int quad, bit [19:0] codes, ref lane_t out [16]);
      int   bank_unit [4];
      bit   bank_taken [4];
      int   scratch_unit;
      bit   scratch_taken = 1'b0;
      int   x = rec_x();
      int   y = rec_y();
      int   w = rec_w();
      int   h = rec_h();
      for (int b = 0; b < 4; b++)
        bank_taken[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        int    lane = 4*quad + i;
        int    code = int'(codes[5*i +: 5]);
        int    u;
        int    v;
        lane_t value = '0;
        if (lane >= lanes)
          continue;
        case (code)
          1, 2, 3, 18, 19, 20, 21, 22, 23, 24, 25: begin
            u = x - 1;
            v = code == 1 ? y + h : code == 2 ? y + h - 1 : code == 3 ? y : y + 2*(code - 18);
            if (position_ok(u, v, 1'b0)) begin
              if (!left_known[v])
                note_error($sformatf("gather reads unwritten left-column row %0d", v));
              value = spatial_lane(left_col[v]);
            end
          end
          4, 5, 6, 10, 11, 12, 13, 14, 15, 16, 17: begin
            u = code == 4 ? x + w : code == 5 ? x + w - 1 : code == 6 ? x : x + 2*(code - 10);
            v = y - 1;
            if (position_ok(u, v, 1'b0)) begin
              int column = rec_x0() + u;
              int bank = above_bank(column);
              if (bank_taken[bank] && bank_unit[bank] != column) begin
                bank_conflict = 1'b1;
              end else begin
                bank_taken[bank] = 1'b1;
                bank_unit[bank] = column;
                if (!above_known[column])
                  note_error($sformatf("gather reads unwritten above-row column %0d", column));
                value = spatial_lane(above[column]);
              end
            end
          end
          7: begin
            int entry = (x - y) & 63;
            if (!above_left_known[entry])
              note_error($sformatf("gather reads unwritten above-left entry %0d", entry));
            value = spatial_lane(above_left[entry]);
          end
          8, 9: begin
            int column;
            u = code == 8 ? x + w : x + w / 2;
            v = code == 8 ? y + h : y + h / 2;
            column = rec_x0() + u;
            if (v < ctu_size && column < pic_width && column / 128 == rec_x0() / 128) begin
              int entry = 32 * ((v / 4) % 8) + ((column / 4) % 32);
              if (!colloc_known[half][entry])
                note_error($sformatf("gather reads unfilled collocated entry %0d", entry));
              if (colloc[half][entry][78]) begin
                value = colloc[half][entry];
                value[76] = 1'b1;
              end
            end
          end
          26, 27: begin
            if (y == 0 && position_ok(x, code == 26 ? y - 3 : y - 5, 1'b1)) begin
              int entry = (code == 26 ? 64 : 80) + x / 2;
              if (scratch_taken && scratch_unit != entry) begin
                bank_conflict = 1'b1;
              end else begin
                scratch_taken = 1'b1;
                scratch_unit = entry;
                if (!scratch_known[entry])
                  note_error($sformatf("gather reads unwritten scratch entry %0d", entry));
                value = spatial_lane(scratch[entry][79:0]);
              end
            end
          end
          31: value = {8'd0, 8'd0, 16'h4100, 64'd0};
          default: value = '0;
        endcase
        out[lane] = value;
      end
    endfunction

    // STORE va: lane 0 into every store that the PU covers
    function void do_store(lane_t l);
      int    x = rec_x();
      int    y = rec_y();
      int    w = rec_w();
      int    h = rec_h();
      int    x0 = rec_x0();
      unit_t stored = unit_of(l, rec_intra());
      bit [7:0] td0 = 8'(distance[int'(lane_ref(l, 0))]);
      bit [7:0] td1 = 8'(distance[16 + int'(lane_ref(l, 1))]);
      if (trace)
        $display("model:   store (%0d,%0d) %0dx%0d intra %b lane %h", x, y, w, h, rec_intra(), l);
      for (int c = x0 + x; c < x0 + x + w; c++)
        if (c < 1024) begin
          above[c] = stored;
          above_known[c] = 1'b1;
        end
      for (int r = y; r < y + h; r++)
        if (r < 32) begin
          left_col[r] = stored;
          left_known[r] = 1'b1;
        end
      for (int d = x - (y + h - 1); d <= x + w - 1 - y; d++) begin
        above_left[d & 63] = stored;
        above_left_known[d & 63] = 1'b1;
      end
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 8; i++)
          if (4*i >= x && 4*i < x + w && 4*j >= y && 4*j < y + h) begin
            scratch[8*j + i] = rec_intra() ? '0 : {td1, td0, stored};
            scratch_known[8*j + i] = 1'b1;
          end
      for (int row = 0; row < 2; row++) begin
        int line = ctu_size - (row == 0 ? 3 : 5);
        if (line >= y && line < y + h)
          for (int u = x; u < x + w; u++)
            if (u % 2 == 0) begin
              scratch[(row == 0 ? 96 : 112) + u / 2] = {16'd0, stored};
              scratch_known[(row == 0 ? 96 : 112) + u / 2] = 1'b1;
            end
      end
    endfunction

    // SEED: edges of the CTU into the above-left store, then the corner register
    function void do_seed();
      int    x0 = rec_x0();
      int    row = rec_ctu_row();
      int    size = ctu_size;
      bit    left_ok = x0 > 0 && x0 - 1 < pic_width;
      for (int d = 1; d < size; d++) begin
        int column = x0 + d - 1;
        bit ok = row > 0 && column < pic_width;
        above_left[d] = ok ? spatial_unit(above[column]) : '0;
        above_left_known[d] = !ok || above_known[column];
      end
      for (int r = 0; r < size - 1; r++) begin
        int entry = (-1 - r) & 63;
        above_left[entry] = left_ok ? spatial_unit(left_col[r]) : '0;
        above_left_known[entry] = !left_ok || left_known[r];
      end
      above_left[0] = (left_ok && row > 0) ? spatial_unit(corner) : '0;
      above_left_known[0] = !(left_ok && row > 0) || corner_known;
      if (x0 + size - 1 < 1024) begin
        corner = above[x0 + size - 1];
        corner_known = above_known[x0 + size - 1];
      end else begin
        corner = '0;
        corner_known = 1'b0;
      end
    endfunction

    function unit_t spatial_unit(unit_t stored);
      return stored[78] ? stored : '0;
    endfunction

    // Memory port operations
    function void read_beats(bit [31:0] base, int count, bit to_colloc, int first_entry);
      for (int b = 0; b < count; b += 16)
        rd_log.push_back(base + 32'(16*b));
      for (int k = 0; k < count; k++) begin
        bit [31:0] addr = base + 32'(16*k);
        logic [127:0] full = mem.read(addr);
        lane_t beat = full[95:0];
        bit known = mem.is_known(addr);
        if (mem.is_error(addr)) begin
          axi_rd_err = 1'b1;
          beat = '0;
          known = 1'b1;
        end
        if (to_colloc) begin
          colloc[!half][first_entry + k] = beat;
          colloc_known[!half][first_entry + k] = known;
        end else begin
          scratch[first_entry + k] = beat;
          scratch_known[first_entry + k] = known;
        end
      end
    endfunction

    function void write_beats(bit [31:0] base, int count, int first_entry);
      for (int b = 0; b < count; b += 16) begin
        mvp_burst_t burst;
        burst.addr = base + 32'(16*b);
        burst.known = '1;
        burst.data = '0;
        for (int k = 0; k < 16; k++) begin
          int entry = first_entry + b + k;
          bit [31:0] addr = burst.addr + 32'(16*k);
          burst.data[128*k +: 128] = {32'd0, scratch[entry]};
          burst.known[k] = scratch_known[entry];
          if (mem.is_error(addr))
            axi_wr_err = 1'b1;
          if (scratch_known[entry])
            mem.write(addr, {32'd0, scratch[entry]}, 16'hffff);
          else
            mem.write_unknown(addr);
        end
        wr_log.push_back(burst);
      end
    endfunction

    // SCALE vd, va
    function lane_t scale_lane(lane_t l, bit [20:0] imm);
      int      mode = int'(imm[1:0]);
      bit [1:0] lists = imm[3:2];
      bit      from_rec = imm[4];
      int      standard = int'(imm[6:5]);
      lane_t   result = l;
      if (mode == 1) begin
        if (!lane_col(l))
          return l;
        for (int list = 0; list < 2; list++)
          if (lists[list]) begin
            int source = lane_use(l, list) ? list : 1 - list;
            int target = from_rec ? rec_ref(list) : 0;
            int td = int'($signed(lane_td(l, source)));
            int tb = distance[16*list + target];
            for (int comp = 0; comp < 2; comp++) begin
              bit [15:0] mv = lane_mv(l, source, comp);
              if (!lane_lt(l, source) && td != 0)
                mv = scale_component(mv, td, tb, standard);
              result[32*list + 16*comp +: 16] = mv;
            end
            result[64 + 4*list +: 4] = 4'(target);
          end
        result[73:72] = lists;
      end else if (mode == 0) begin
        int list = lists[0] ? 0 : 1;
        int source;
        int target = from_rec ? rec_ref(list) : 0;
        int td;
        int tb;
        if (!lane_avail(l) || lane_col(l))
          return l;
        source = lane_use(l, list) ? list : 1 - list;
        td = distance[16*source + int'(lane_ref(l, source))];
        tb = distance[16*list + target];
        for (int comp = 0; comp < 2; comp++) begin
          bit [15:0] mv = lane_mv(l, source, comp);
          if (td != tb && td != 0)
            mv = scale_component(mv, td, tb, standard);
          result[32*list + 16*comp +: 16] = mv;
        end
        result[64 + 4*list +: 4] = 4'(target);
        result[72 + list] = 1'b1;
        result[72 + (1 - list)] = 1'b0;
      end else if (mode == 2) begin
        int source;
        int target = from_rec ? rec_ref(0) : 0;
        int td;
        int tb;
        if (!lane_col(l))
          return l;
        source = lane_use(l, 0) ? 0 : 1;
        td = int'($signed(lane_td(l, source)));
        tb = distance[target];
        for (int comp = 0; comp < 2; comp++) begin
          bit [15:0] mv_col = lane_mv(l, source, comp);
          bit [15:0] mv0 = mv_col;
          bit [15:0] mv1 = '0;
          if (!lane_lt(l, source) && td != 0) begin
            mv0 = scale_component(mv_col, td, tb, standard);
            mv1 = mv0 - mv_col;
          end
          result[16*comp +: 16] = mv0;
          result[32 + 16*comp +: 16] = mv1;
        end
        result[71:64] = '0;
        result[73:72] = 2'b11;
      end
      return result;
    endfunction

    // MVDADD vd, va
    function lane_t mvd_lane(lane_t l, bit [20:0] imm);
      lane_t result = l;
      for (int list = 0; list < 2; list++)
        if (lane_use(l, list))
          for (int comp = 0; comp < 2; comp++) begin
            int sum = int'($signed(lane_mv(l, list, comp))) + int'($signed(rec_mvd(list, comp)));
            if (imm[0])
              sum = clip(-32768, 32767, longint'(sum));
            result[32*list + 16*comp +: 16] = 16'(sum);
          end
      return result;
    endfunction

    // PRUNE vd, va
    function void do_prune(lane_t src [16], bit accumulate, ref lane_t out [16]);
      bit    dropped [16];
      int    weight [16];
      int    k = 0;
      int    count = 0;
      for (int i = 0; i < lanes; i++) begin
        dropped[i] = 1'b0;
        weight[i] = int'(lane_td(src[i], 0));
      end
      for (int j = 0; j < lanes; j++) begin
        int owner = -1;
        for (int i = 0; i < j; i++) begin
          int pair = 0;
          // Pair (i, j) is bit number of its place in the order (0,1) ... (lanes-2, lanes-1)
          for (int a = 0; a < i; a++)
            pair += lanes - 1 - a;
          pair += j - i - 1;
          if (pair < 28 && pair_mask[pair] && lane_avail(src[i]) && lane_avail(src[j])
              && lanes_equal(src[i], src[j]) && owner < 0)
            owner = i;
        end
        if (owner >= 0) begin
          dropped[j] = 1'b1;
          if (accumulate)
            weight[owner] += int'(lane_td(src[j], 0));
        end
      end
      for (int i = 0; i < lanes; i++) begin
        lane_t value = src[i];
        if (accumulate && weight[i] > 255)
          weight[i] = 255;
        value[87:80] = 8'(weight[i]);
        if (lane_avail(src[i]) && !dropped[i]) begin
          out[count] = value;
          count++;
        end
      end
      for (int i = count; i < lanes; i++)
        out[i] = '0;
    endfunction

    // SORT vd, va: stable, by availability then weight, both descending
    function void do_sort(lane_t src [16], int first, int last, ref lane_t out [16]);
      for (int i = 0; i < lanes; i++)
        out[i] = src[i];
      for (int i = first + 1; i <= last && i < lanes; i++) begin
        lane_t value = out[i];
        int    j = i - 1;
        while (j >= first && {lane_avail(out[j]), lane_td(out[j], 0)} < {lane_avail(value), lane_td(value, 0)}) begin
          out[j + 1] = out[j];
          j--;
        end
        out[j + 1] = value;
      end
    endfunction

    // FILLZ vd, va
    function void do_fillz(lane_t src [16], bit [20:0] imm, ref lane_t out [16]);
      int filled = 0;
      for (int i = 0; i < lanes; i++) begin
        out[i] = src[i];
        if (i < int'(imm[3:0]) && !lane_avail(src[i])) begin
          int ref_idx = imm[6] ? (filled < nref_m1 ? filled : nref_m1) : 0;
          lane_t value = '0;
          value[67:64] = 4'(ref_idx);
          value[71:68] = 4'(ref_idx);
          value[73:72] = imm[5:4];
          value[78] = 1'b1;
          out[i] = value;
          filled++;
        end
      end
    endfunction

    // SELECT vd, va, vb
    function lane_t do_select(lane_t a [16], lane_t b [16], bit [20:0] imm);
      lane_t result = '0;
      case (imm[1:0])
        2'd0, 2'd2: begin
          int index = imm[1:0] == 2'd0 ? int'(pu_header[38:36]) : int'(imm[5:2]);
          lane_t chosen = index < lanes ? a[index] : '0;
          if (lane_avail(chosen))
            result = chosen;
          else
            result[72] = 1'b1;
        end
        2'd1: begin
          lane_t first = a[int'(pu_header[35])];
          lane_t second = b[int'(pu_header[34])];
          if (lane_avail(first))
            result[31:0] = first[31:0];
          if (lane_avail(second))
            result[63:32] = second[63:32];
          result[67:64] = 4'(rec_ref(0));
          result[71:68] = 4'(rec_ref(1));
          result[72] = rec_use(0);
          result[73] = rec_use(1);
        end
        2'd3: begin
          // An unavailable source lane stands as zero MVs on list 0
          lane_t first = lane_avail(a[0]) ? a[0] : lane_t'(96'h100 << 64);
          lane_t second = lane_avail(b[0]) ? b[0] : lane_t'(96'h100 << 64);
          result[31:0] = first[31:0];
          result[67:64] = lane_ref(first, 0);
          result[72] = lane_use(first, 0);
          result[63:32] = second[63:32];
          result[71:68] = lane_ref(second, 1);
          result[73] = lane_use(second, 1);
        end
      endcase
      result[78] = 1'b1;
      return result;
    endfunction

    // MEDIAN vd, va
    function lane_t do_median(lane_t src [16], bit [20:0] imm);
      int    list = int'(imm[0]);
      int    target;
      lane_t neighbour [3];
      int    mv [3][2];
      int    match_count = 0;
      int    match = 0;
      lane_t result = '0;
      if (imm[1]) begin
        target = 16;
        for (int i = 0; i < 3; i++)
          if (lane_avail(src[i]) && lane_use(src[i], list) && int'(lane_ref(src[i], list)) < target)
            target = int'(lane_ref(src[i], list));
        if (target == 16)
          target = 0;
      end else begin
        target = rec_ref(list);
      end
      neighbour[0] = src[0];
      neighbour[1] = src[1];
      neighbour[2] = lane_avail(src[2]) ? src[2] : src[3];
      for (int n = 0; n < 3; n++) begin
        // Only an unavailable neighbour counts as zero; an available one gives its MV field
        bit usable = lane_avail(neighbour[n]) && lane_use(neighbour[n], list);
        for (int comp = 0; comp < 2; comp++)
          mv[n][comp] = lane_avail(neighbour[n]) ? int'($signed(lane_mv(neighbour[n], list, comp))) : 0;
        if (usable && int'(lane_ref(neighbour[n], list)) == target) begin
          match_count++;
          match = n;
        end
      end
      for (int comp = 0; comp < 2; comp++) begin
        int value;
        if (!lane_avail(neighbour[1]) && !lane_avail(neighbour[2]) && lane_avail(neighbour[0]))
          value = mv[0][comp];
        else if (match_count == 1)
          value = mv[match][comp];
        else
          value = median3(mv[0][comp], mv[1][comp], mv[2][comp]);
        result[32*list + 16*comp +: 16] = 16'(value);
      end
      result[64 + 4*list +: 4] = 4'(target);
      result[72 + list] = 1'b1;
      result[78] = 1'b1;
      return result;
    endfunction

    function int median3(int a, int b, int c);
      if ((a >= b && a <= c) || (a <= b && a >= c))
        return a;
      if ((b >= a && b <= c) || (b <= a && b >= c))
        return b;
      return c;
    endfunction

    function bit [127:0] result_word(lane_t l);
      return {seq, ctu_header[49:40], ctu_header[59:50], pu_header[44:40], pu_header[49:45],
              pu_header[54:50], pu_header[59:55], l[79:64], l[63:0]};
    endfunction

    function void dump_register(int r);
      for (int i = 0; i < lanes; i++)
        if (lane_avail(vreg[r][i]))
          $display("model:   V%0d[%0d] = %h", r, i, vreg[r][i]);
    endfunction

    function int available_count(int r);
      int count = 0;
      for (int i = 0; i < lanes; i++)
        if (lane_avail(vreg[r][i]))
          count++;
      return count;
    endfunction

    function bit branch_taken(bit [31:0] control);
      int cond = int'(control[18:16]);
      int va = int'(control[15:14]);
      int vb = int'(control[13:12]);
      int i = int'(control[11:8]);
      int j = int'(control[7:4]);
      int n = int'(control[3:0]);
      bit holds;
      case (cond)
        0, 1: holds = i < lanes && j < lanes && lane_avail(vreg[va][i]) && lane_avail(vreg[vb][j])
                      && lanes_equal(vreg[va][i], vreg[vb][j]);
        2, 3: holds = available_count(va) >= n;
        4, 5: holds = record_flag(n);
        default: holds = i < lanes && lane_avail(vreg[va][i]);
      endcase
      return (cond % 2 == 0) ? holds : !holds;
    endfunction

    // One microword; returns 0 when the sequencer waits or stops
    function bit step();
      bit [127:0] word;
      bit [31:0]  slot_a;
      bit [31:0]  slot_b;
      bit [31:0]  slot_c;
      bit [31:0]  control;
      int         kind;
      int         op_a;
      int         op_b;
      int         op_c;
      bit         dest_used [4];
      bit         bad = 1'b0;
      lane_t      result_a [16];
      lane_t      result_b [16];
      lane_t      result_c [16];
      bit         write_a = 1'b0;
      bit         write_b = 1'b0;
      bit         write_c = 1'b0;
      bit         taken = 1'b0;
      bit [8:0]   next_pc;

      if (!ucode_known[pc]) begin
        note_error($sformatf("microword %0d was never loaded", pc));
        running = 1'b0;
        return 1'b0;
      end
      word = ucode[pc];
      slot_a = word[127:96];
      slot_b = word[95:64];
      slot_c = word[63:32];
      control = word[31:0];
      kind = int'(control[31:28]);
      op_a = int'(slot_a[31:27]);
      op_b = int'(slot_b[31:27]);
      op_c = int'(slot_c[31:27]);

      // Word error: unlisted codes, or two slots with one destination
      for (int r = 0; r < 4; r++)
        dest_used[r] = 1'b0;
      if (kind > 6 || op_a > 8 || op_b > 2 || op_c > 9)
        bad = 1'b1;
      if (op_a == 1)
        dest_used[slot_a[26:25]] = 1'b1;
      if (op_b == 1 || op_b == 2) begin
        if (dest_used[slot_b[26:25]])
          bad = 1'b1;
        dest_used[slot_b[26:25]] = 1'b1;
      end
      if (op_c >= 1 && op_c <= 9 && op_c != 7)
        if (dest_used[slot_c[26:25]])
          bad = 1'b1;
      if (bad) begin
        word_error = 1'b1;
        running = 1'b0;
        if (trace)
          $display("model: word error at %0d: %h", pc, word);
        return 1'b0;
      end

      if (kind == 3) begin
        if (stop_req) begin
          running = 1'b0;
          return 1'b0;
        end
        if (fifo_header.size() == 0)
          return 1'b0;
      end

      if (trace)
        $display("model: pc %0d word %h", pc, word);
      words_issued++;

      // Control decision on the registers as they are at issue
      if (kind == 2)
        taken = branch_taken(control);

      // Slot A
      case (op_a)
        1: begin
          foreach (result_a[i])
            result_a[i] = vreg[slot_a[26:25]][i];
          do_gather(int'(slot_a[26:25]), int'(slot_a[24:23]), slot_a[19:0], result_a);
          write_a = 1'b1;
        end
        2: do_store(vreg[slot_a[24:23]][0]);
        3: do_seed();
        4: read_beats(col_base + 32'(4096 * int'(ctu_payload[31:16])), 256, 1'b1, 0);
        5: half = !half;
        6: write_beats(wb_base + 32'(1024 * int'(index_payload[47:32])), 64, 0);
        7: read_beats(row_base + 32'(512 * int'(index_payload[15:0])), 32, 1'b0, 64);
        8: write_beats(row_base + 32'(512 * int'(index_payload[15:0])), 32, 96);
        default: ;
      endcase

      // Slot B
      if (op_b == 1 || op_b == 2) begin
        foreach (result_b[i])
          result_b[i] = vreg[slot_b[24:23]][i];
        if (op_b == 1) begin
          for (int i = 0; i < lanes; i++)
            result_b[i] = scale_lane(result_b[i], slot_b[20:0]);
        end else begin
          result_b[0] = mvd_lane(result_b[0], slot_b[20:0]);
        end
        write_b = 1'b1;
      end

      // Slot C
      if (op_c != 0) begin
        lane_t a [16];
        lane_t b [16];
        foreach (a[i]) begin
          a[i] = vreg[slot_c[24:23]][i];
          b[i] = vreg[slot_c[22:21]][i];
          result_c[i] = '0;
        end
        write_c = 1'b1;
        case (op_c)
          1: do_prune(a, slot_c[0], result_c);
          2: do_sort(a, int'(slot_c[3:0]), int'(slot_c[7:4]), result_c);
          3: do_fillz(a, slot_c[20:0], result_c);
          4: result_c[0] = do_select(a, b, slot_c[20:0]);
          5: begin
            int count = 0;
            for (int i = 0; i < lanes; i++)
              if (lane_avail(a[i]) && count < lanes) begin
                result_c[count] = a[i];
                count++;
              end
            for (int i = 0; i < lanes; i++)
              if (lane_avail(b[i]) && count < lanes) begin
                result_c[count] = b[i];
                count++;
              end
          end
          6: result_c[0] = do_median(a, slot_c[20:0]);
          7: begin
            results.push_back(result_word(a[0]));
            if (trace)
              $display("model: send %h", result_word(a[0]));
            seq++;
            result_count++;
            write_c = 1'b0;
          end
          8: result_c = a;
          9: ;
          default: ;
        endcase
      end

      // Commit destinations
      for (int i = 0; i < lanes; i++) begin
        if (write_a)
          vreg[slot_a[26:25]][i] = result_a[i];
        if (write_b)
          vreg[slot_b[26:25]][i] = result_b[i];
        if (write_c)
          vreg[slot_c[26:25]][i] = result_c[i];
      end

      if (trace) begin
        if (write_a)
          dump_register(int'(slot_a[26:25]));
        if (write_b)
          dump_register(int'(slot_b[26:25]));
        if (write_c)
          dump_register(int'(slot_c[26:25]));
      end

      // Control
      next_pc = pc + 9'd1;
      case (kind)
        1: next_pc = control[27:19];
        2: if (taken) next_pc = control[27:19];
        3: begin
          bit [63:0] header = fifo_header.pop_front();
          bit [63:0] payload = fifo_payload.pop_front();
          last_type = int'(header[63:60]);
          if (last_type == 1) begin
            pu_header = header;
            pu_payload = payload;
          end else if (last_type == 2) begin
            ctu_header = header;
            ctu_payload = payload;
            index_payload = payload;
          end else if (last_type == 3) begin
            end_header = header;
            index_payload = payload;
          end
        end
        4: pair_mask = control[27:0];
        5: begin
          halted = 1'b1;
          running = 1'b0;
        end
        default: ;
      endcase
      pc = next_pc;
      return running;
    endfunction
  endclass

endpackage
