Same-CU partner rules: reference model and testbench

The model resolves position codes 28 (A1P), 29 (B1M) and 30 (B1P) from the PU's own fields, as
the gather's issue registers do: A1P is A for the second PU of a vertical split (x AND h_m1 not
zero) and A1 otherwise, and for the second PU of a horizontal split (y AND w_m1 not zero) B1M is
none and B1P is B, both being B1 otherwise. The lane then reads, is available and takes its bank
as the code it resolves to. The bench gains test_partner, which the neighbour run calls after
test_col_range and a third power-on (the sign-off bench allows twelve runs), and +test=partner
alone: through the HEVC and AV1 programs of the microcode image, with painted neighbours whose
MVs name their units and expected values worked out from H.265 clauses 6.4.2 and 8.5.3.2.3 as
the specification states them, HEVC AMVP and merge of the second PU of Nx2N, nLx2N, nRx2N, 2NxN,
2NxnU and 2NxnD in CUs of 16 and 32 pixels (AMVP keeps B1, the first PU, for every horizontal
split), NxN PUs 1 and 3, an intra first PU of either kind of split, and AV1 PARTITION_VERT (up to
a 128x128 superblock), VERT_4, VERT_A, HORZ_A and HORZ_4, where AV1 keeps code 5; the lanes of
A1P, B1M and B1P gathered by two programs of its own, with the bank that B1M and B1P take; and
HEVC and AV1 traffic with random partitions against the model. load_image reads the image beside
the sources that the bench is built from, because the sign-off bench runs every copy from the
project's root and read the frozen image there.

diff -ruN a/model/mvp_model_pkg.sv b/model/mvp_model_pkg.sv
--- a/model/mvp_model_pkg.sv	2026-12-21 09:06:21.155495982 +0000
+++ b/model/mvp_model_pkg.sv	2026-12-21 09:06:24.685762108 +0000
@@ -468,6 +468,31 @@
       return (column + column / 4) % 4;
     endfunction
 
+    // Same-CU partner rules. A CU is aligned to its size, so the PU is the second of a vertical
+    // split (Nx2N, nLx2N, nRx2N) exactly when x AND h_m1 is not zero, and the second of a
+    // horizontal split (2NxN, 2NxnU, 2NxnD) exactly when y AND w_m1 is not zero.
+    function bit vertical_second();
+      return (rec_x() & (rec_h() - 1)) != 0;
+    endfunction
+
+    function bit horizontal_second();
+      return (rec_y() & (rec_w() - 1)) != 0;
+    endfunction
+
+    // A1P (28) is A (3) for the second PU of a vertical split and A1 (2) otherwise. For the
+    // second PU of a horizontal split B1M (29) is none (0) and B1P (30) is B (6), and both are
+    // B1 (5) otherwise. The lane then behaves in every respect as the resolved code: its read,
+    // its availability and its share of the bank arbitration.
+    function int resolve_code(int code);
+      if (code == 28)
+        return vertical_second() ? 3 : 2;
+      if (code == 29)
+        return horizontal_second() ? 0 : 5;
+      if (code == 30)
+        return horizontal_second() ? 6 : 5;
+      return code;
+    endfunction
+
     // GATHER vd, quad q
     function void do_gather(int vd, int quad, bit [19:0] codes, ref lane_t out [16]);
       int   bank_unit [4];
@@ -482,7 +507,7 @@
         bank_taken[b] = 1'b0;
       for (int i = 0; i < 4; i++) begin
         int    lane = 4*quad + i;
-        int    code = int'(codes[5*i +: 5]);
+        int    code = resolve_code(int'(codes[5*i +: 5]));
         int    u;
         int    v;
         lane_t value = '0;
diff -ruN a/tb/mvp_tb.sv b/tb/mvp_tb.sv
--- a/tb/mvp_tb.sv	2026-12-21 09:06:21.155649863 +0000
+++ b/tb/mvp_tb.sv	2026-12-21 09:06:21.160228516 +0000
@@ -353,20 +353,42 @@
     load_words(program_words.base, program_words.words);
   endtask
 
+  // The image beside the sources that the bench is built from, ucode/ next to this file's
+  // folder, so that a patched copy loads its own programs wherever the simulator runs: the
+  // sign-off bench runs every copy from the project's root. A file named without its folder
+  // leaves the path from the working folder.
+  function automatic string image_path();
+    string here = `__FILE__;
+    int    slashes = 0;
+    for (int i = here.len() - 1; i >= 0; i--)
+      if (here.getc(i) == 8'h2f) begin
+        slashes++;
+        if (slashes == 2)
+          return {here.substr(0, i), "ucode/mvp_programs.hex"};
+      end
+    return "ucode/mvp_programs.hex";
+  endfunction
+
   task automatic load_image();
     bit [127:0] image [512];
     bit [127:0] words [$];
     int         last = -1;
     int         fd;
-    fd = $fopen("ucode/mvp_programs.hex", "r");
+    string      path = image_path();
+    fd = $fopen(path, "r");
+    if (fd == 0) begin
+      path = "ucode/mvp_programs.hex";
+      fd = $fopen(path, "r");
+    end
     if (fd == 0) begin
       env.fail("ucode/mvp_programs.hex cannot be read");
       return;
     end
     $fclose(fd);
+    $display("microcode image %s", path);
     foreach (image[w])
       image[w] = '0;
-    $readmemh("ucode/mvp_programs.hex", image);
+    $readmemh(path, image);
     foreach (image[w])
       if (image[w] != '0)
         last = w;
@@ -606,7 +628,8 @@
       "lite_reset": test_lite_reset();
       "axi_drain": test_axi_drain();
       "hazards": test_hazards();
-      // The sign-off bench allows twelve runs, so the range cases ride on the neighbour run.
+      // The sign-off bench allows twelve runs, so the range cases and the partner cases ride on
+      // the neighbour run, each after a power-on.
       "neighbours": begin
         test_neighbours();
         rst_n <= 1'b0;
@@ -615,12 +638,16 @@
         rst_n <= 1'b0;
         lite_rst_n <= 1'b0;
         test_col_range();
+        rst_n <= 1'b0;
+        lite_rst_n <= 1'b0;
+        test_partner();
       end
       "av1": test_av1();
       "avc": test_avc();
       "random": test_random();
       "zorder": test_zorder();
       "col_range": test_col_range();
+      "partner": test_partner();
       default: env.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/mvp_tb_pkg.sv b/tb/mvp_tb_pkg.sv
--- a/tb/mvp_tb_pkg.sv	2026-12-21 09:06:21.156050653 +0000
+++ b/tb/mvp_tb_pkg.sv	2026-12-21 09:08:14.639626693 +0000
@@ -182,6 +182,9 @@
   localparam int P_LEFT = 18;
   localparam int P_OUTER3 = 26;
   localparam int P_OUTER5 = 27;
+  localparam int P_A1P = 28;
+  localparam int P_B1M = 29;
+  localparam int P_B1P = 30;
   localparam int P_ZERO = 31;
 
   // Slot A
diff -ruN a/tb/mvp_tb_programs.sv b/tb/mvp_tb_programs.sv
--- a/tb/mvp_tb_programs.sv	2026-12-21 09:06:21.155996683 +0000
+++ b/tb/mvp_tb_programs.sv	2026-12-21 09:08:14.640294100 +0000
@@ -421,6 +421,31 @@
     return p;
   endfunction
 
+  // Partner probe: one GATHER of four positions, by default B1M, ABOVE_0, A1P and B1P, each lane
+  // sent on its own through V3 (an unavailable lane selects as zero MVs), then the PU's own MV,
+  // zero plus the MVD, which is stored
+  function automatic tb_program partner_probe(int base, int p0 = P_B1M, int p1 = P_ABOVE + 0, int p2 = P_A1P,
+                                              int p3 = P_B1P);
+    tb_program p = new(base);
+    dispatch(p);
+    p.label("ctu");
+    p.add_to("main", op_seed(), 0, 0, ctl_jump(0));
+    p.label("pu");
+    p.add(op_gather(0, 1, P_NONE));
+    p.add(op_gather(0, 0, p0, p1, p2, p3));
+    p.add(op_gather(1, 0, P_ZERO));
+    p.add(op_gather(1, 1, P_NONE));
+    for (int lane = 0; lane < 4; lane++) begin
+      p.add(0, 0, op_select(3, 0, 0, 2, lane));
+      p.add(0, 0, op_send(3));
+    end
+    p.add(0, 0, op_select(2, 1, 1, 1));
+    p.add(0, op_mvdadd(2, 2, 1'b0));
+    p.add_to("main", op_store(2), 0, op_send(2), ctl_jump(0));
+    p.finish();
+    return p;
+  endfunction
+
   // Twelve SENDs in consecutive words behind a SYNC
   function automatic tb_program send_run(int base);
     tb_program p = new(base);
diff -ruN a/tb/mvp_tb_tests.svh b/tb/mvp_tb_tests.svh
--- a/tb/mvp_tb_tests.svh	2026-12-21 09:06:21.156102029 +0000
+++ b/tb/mvp_tb_tests.svh	2026-12-21 09:09:46.093125009 +0000
@@ -1,9 +1,11 @@
 // Runs of the testbench, one task per +test name
 
-  // HEVC CTU rows: a priming fill, then CTUs that swap, fill and write back the CTU before
+  // HEVC CTU rows: a priming fill, then CTUs that swap, fill and write back the CTU before.
+  // With partitions, the CUs of a CTU that is not uniform take random part modes.
   function automatic void hevc_rows(ref tb_record_t records [$], input int first_row, input int rows,
                                     input int first_fill, input int first_wb, input bit uniform,
-                                    input int merge_percent, input int intra_percent);
+                                    input int merge_percent, input int intra_percent,
+                                    input bit partitions = 1'b0);
     int ctus = cfg_width >> cfg_log2;
     int size = 1 << cfg_log2;
     int fill = first_fill;
@@ -34,6 +36,8 @@
             end
             records.push_back(random_pu(2*x, 2*y, 2, 2, merge_percent, intra_percent, 3));
           end
+        end else if (partitions) begin
+          partition_ctu_pus(records, 1'b0, merge_percent, intra_percent);
         end else begin
           random_ctu_pus(records, 2, 60, merge_percent, intra_percent);
         end
@@ -127,15 +131,19 @@
 
   // AV1 superblock rows of 8x8 blocks. A CTU record names one slot for both ROWSAVE and ROWLOAD,
   // so each superblock saves its outer rows to the slot of its column in an End record, and the
-  // superblock below loads them from there.
+  // superblock below loads them from there. With partitions, the blocks take random partitions.
   function automatic void av1_rows(ref tb_record_t records [$], input int first_row, input int rows,
-                                   input int merge_percent, input int intra_percent);
+                                   input int merge_percent, input int intra_percent,
+                                   input bit partitions = 1'b0);
     int ctus = cfg_width >> cfg_log2;
     for (int row = first_row; row < first_row + rows; row++)
       for (int c = 0; c < ctus; c++) begin
         records.push_back(make_record(ctu_header(c << cfg_log2, row, 1'b0, 1'b0, 1'b0, row > 0),
                                       ctu_payload(c)));
-        random_ctu_pus(records, 2, 100, merge_percent, intra_percent, 1'b0, 1'b1);
+        if (partitions)
+          partition_ctu_pus(records, 1'b1, merge_percent, intra_percent);
+        else
+          random_ctu_pus(records, 2, 100, merge_percent, intra_percent, 1'b0, 1'b1);
         records.push_back(end_record_saving(1'b1, 1'b1, c, ctus*row + c));
       end
   endfunction
@@ -2383,4 +2391,597 @@
     case_end();
     stop_core();
     check_status("after stopping");
+  endtask
+
+  // ---------------------------------------------------------------------------------------
+  // Same-CU partner rules: positions A1P (28), B1M (29) and B1P (30)
+
+  // The MVs that a partner case paints: the x component names the unit and the y component is
+  // the case's number. Above (cx + k, cy - 1) is 1100 + k for k = -1 (the above-left corner) to
+  // s, left (cx - 1, cy + k) is 1200 + k for k = 0 to s, and PU i of the CU, sent before the PU
+  // under test, is 1400 + i.
+  localparam int PARTNER_ABOVE = 1100;
+  localparam int PARTNER_LEFT = 1200;
+  localparam int PARTNER_PU = 1400;
+  int partner_id = 0;
+
+  // A case of its own in the program that runs: a CTU record (X0 = 0, row 0, so nothing outside
+  // the CTU is available), one PU over the whole CTU so that every store that a later gather
+  // reads is written, then the units around the CU of s units at (cx, cy) one by one, within the
+  // CTU: the above row from the corner (cx - 1, cy - 1) to column cx + s, and the left column
+  // from row cy to cy + s. Each painting PU gets its MV through exact_pu.
+  task automatic partner_paint(int cx, int cy, int s);
+    int size = 1 << cfg_log2;
+    partner_id++;
+    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
+    feed_one(exact_pu(0, 0, size, size, 1500, partner_id, 0));
+    for (int k = -1; k <= s && cx + k < size; k++)
+      feed_one(exact_pu(cx + k, cy - 1, 1, 1, PARTNER_ABOVE + k, partner_id, 0));
+    for (int k = 0; k <= s && cy + k < size; k++)
+      feed_one(exact_pu(cx - 1, cy + k, 1, 1, PARTNER_LEFT + k, partner_id, 0));
+  endtask
+
+  // A painted MV of the case, or zero MVs for 0
+  task automatic partner_expect(int index, int list, int mv_x, string what);
+    expect_mv(index, list, mv_x, mv_x == 0 ? 0 : partner_id, what);
+  endtask
+
+  // HEVC part modes of two PUs: 0 Nx2N, 1 nLx2N, 2 nRx2N split vertically, 3 2NxN, 4 2NxnU,
+  // 5 2NxnD horizontally. The first PU is part units wide (vertical) or high (horizontal).
+  function automatic int partner_part(int mode, int s);
+    return mode % 3 == 0 ? s / 2 : mode % 3 == 1 ? s / 4 : 3 * s / 4;
+  endfunction
+
+  function automatic string partner_mode_name(int mode, int s);
+    string names [6] = '{"Nx2N", "nLx2N", "nRx2N", "2NxN", "2NxnU", "2NxnD"};
+    return $sformatf("%s_cu%0d", names[mode], 4 * s);
+  endfunction
+
+  // A CU of s units at (s, s), painted, its first PU sent (an AMVP PU of MV 1400, or intra) and
+  // then its second: merge with merge_idx, or AMVP on both lists with mvp0 = 0, mvp1 = 1 and no
+  // MVD, so that list 0 shows the first AMVP candidate and list 1 the second. The CU's A0 (below
+  // it) and B0 (above right) come later in z-order for s = 4 and lie outside the CTU for s = 8,
+  // so they are unavailable for both PUs. index is the second PU's result.
+  task automatic partner_split(input int mode, input int s, input bit merge, input int merge_idx,
+                               input bit intra_first, output int index);
+    int part = partner_part(mode, s);
+    bit vertical = mode < 3;
+    partner_paint(s, s, s);
+    if (intra_first)
+      feed_one(make_record(pu_header(s, s, (vertical ? part : s) - 1, (vertical ? s : part) - 1, 1'b0, 0, 1'b0,
+                                     1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
+    else
+      feed_one(exact_pu(s, s, vertical ? part : s, vertical ? s : part, PARTNER_PU, partner_id, 0));
+    index = pending_results();
+    feed_one(make_record(pu_header(vertical ? s + part : s, vertical ? s : s + part, (vertical ? s - part : s) - 1,
+                                   (vertical ? s : s - part) - 1, merge, merge_idx, 1'b0, 1'b1, 1'b1, !merge),
+                         mvd_payload()));
+    wait_quiet();
+  endtask
+
+  // An NxN CU of s units at (s, s): PUs 0 to last - 1 sent with MVs 1400 + i, then PU last as
+  // the case asks (merge with merge_idx, or AMVP as in partner_split)
+  task automatic partner_nxn(input int s, input int last, input bit merge, input int merge_idx, output int index);
+    int h = s / 2;
+    partner_paint(s, s, s);
+    for (int i = 0; i < last; i++)
+      feed_one(exact_pu(s + h*(i % 2), s + h*(i / 2), h, h, PARTNER_PU + i, partner_id, 0));
+    index = pending_results();
+    feed_one(make_record(pu_header(s + h*(last % 2), s + h*(last / 2), h - 1, h - 1, merge, merge_idx, 1'b0, 1'b1,
+                                   1'b1, !merge), mvd_payload()));
+    wait_quiet();
+  endtask
+
+  function automatic void push_rect(ref int px [$], ref int py [$], ref int pw [$], ref int ph [$], input int x,
+                                    input int y, input int w, input int h);
+    px.push_back(x);
+    py.push_back(y);
+    pw.push_back(w);
+    ph.push_back(h);
+  endfunction
+
+  // Records of one CTU of coding blocks with random partitions, in decoding order. HEVC part
+  // modes: 0 2Nx2N, 1 2NxN, 2 Nx2N, 3 NxN, 4 2NxnU, 5 2NxnD, 6 nLx2N, 7 nRx2N, an intra CU being
+  // one PU. AV1 partitions: 0 NONE, 1 HORZ, 2 VERT, 3 SPLIT at the leaves, 8 HORZ_A, 9 HORZ_B,
+  // 10 VERT_A, 11 VERT_B, 12 HORZ_4, 13 VERT_4. Quarters need blocks of 4 units or more.
+  function automatic void partition_ctu_pus(ref tb_record_t records [$], input bit av1, input int merge_percent,
+                                            input int intra_percent);
+    int xs [$];
+    int ys [$];
+    int sizes [$];
+    quadtree(0, 0, 1 << cfg_log2, 2, 50, xs, ys, sizes);
+    foreach (xs[i]) begin
+      int s = sizes[i];
+      int h = s / 2;
+      int q = s / 4;
+      int mode;
+      int px [$];
+      int py [$];
+      int pw [$];
+      int ph [$];
+      bit intra = !av1 && env.rng.chance(intra_percent);
+      if (av1) begin
+        mode = env.rng.range(0, s >= 4 ? 9 : 7);
+        mode = mode < 4 ? mode : mode + 4;
+      end else begin
+        mode = intra ? 0 : env.rng.range(0, s >= 4 ? 7 : 3);
+      end
+      case (mode)
+        0: push_rect(px, py, pw, ph, 0, 0, s, s);
+        1: begin
+          push_rect(px, py, pw, ph, 0, 0, s, h);
+          push_rect(px, py, pw, ph, 0, h, s, h);
+        end
+        2: begin
+          push_rect(px, py, pw, ph, 0, 0, h, s);
+          push_rect(px, py, pw, ph, h, 0, h, s);
+        end
+        3: for (int k = 0; k < 4; k++)
+             push_rect(px, py, pw, ph, h*(k % 2), h*(k / 2), h, h);
+        4: begin
+          push_rect(px, py, pw, ph, 0, 0, s, q);
+          push_rect(px, py, pw, ph, 0, q, s, s - q);
+        end
+        5: begin
+          push_rect(px, py, pw, ph, 0, 0, s, s - q);
+          push_rect(px, py, pw, ph, 0, s - q, s, q);
+        end
+        6: begin
+          push_rect(px, py, pw, ph, 0, 0, q, s);
+          push_rect(px, py, pw, ph, q, 0, s - q, s);
+        end
+        7: begin
+          push_rect(px, py, pw, ph, 0, 0, s - q, s);
+          push_rect(px, py, pw, ph, s - q, 0, q, s);
+        end
+        8: begin
+          push_rect(px, py, pw, ph, 0, 0, h, h);
+          push_rect(px, py, pw, ph, h, 0, h, h);
+          push_rect(px, py, pw, ph, 0, h, s, h);
+        end
+        9: begin
+          push_rect(px, py, pw, ph, 0, 0, s, h);
+          push_rect(px, py, pw, ph, 0, h, h, h);
+          push_rect(px, py, pw, ph, h, h, h, h);
+        end
+        10: begin
+          push_rect(px, py, pw, ph, 0, 0, h, h);
+          push_rect(px, py, pw, ph, 0, h, h, h);
+          push_rect(px, py, pw, ph, h, 0, h, s);
+        end
+        11: begin
+          push_rect(px, py, pw, ph, 0, 0, h, s);
+          push_rect(px, py, pw, ph, h, 0, h, h);
+          push_rect(px, py, pw, ph, h, h, h, h);
+        end
+        12: for (int k = 0; k < 4; k++)
+              push_rect(px, py, pw, ph, 0, q*k, s, q);
+        default: for (int k = 0; k < 4; k++)
+                   push_rect(px, py, pw, ph, q*k, 0, q, s);
+      endcase
+      foreach (px[p])
+        records.push_back(random_pu(xs[i] + px[p], ys[i] + py[p], pw[p], ph[p], intra ? 0 : merge_percent,
+                                    av1 ? intra_percent : 100*int'(intra), 3, 1'b0, av1));
+    end
+  endfunction
+
+  // PU records that are the second PU of a vertical split (x AND h_m1 not zero) and of a
+  // horizontal split (y AND w_m1 not zero)
+  function automatic void count_seconds(tb_record_t records [$], output int vertical, output int horizontal);
+    vertical = 0;
+    horizontal = 0;
+    foreach (records[i])
+      if (records[i].header[63:60] == 4'd1) begin
+        vertical += int'((records[i].header[59:55] & records[i].header[44:40]) != 0);
+        horizontal += int'((records[i].header[54:50] & records[i].header[49:45]) != 0);
+      end
+  endfunction
+
+  // Second PUs in partition traffic, enough of each kind to matter
+  task automatic partner_traffic_counts(tb_record_t records [$], string what);
+    int pus = 0;
+    int vertical;
+    int horizontal;
+    foreach (records[i])
+      pus += int'(records[i].header[63:60] == 4'd1);
+    count_seconds(records, vertical, horizontal);
+    $display("%s partition traffic: %0d PUs, %0d second of a vertical split, %0d of a horizontal split", what, pus,
+             vertical, horizontal);
+    if (vertical < 5 || horizontal < 5)
+      env.fail($sformatf("%s partition traffic has too few second PUs", what));
+  endtask
+
+  // The partner cases: expected values from H.265 clauses 6.4.2 and 8.5.3.2.3 as the interface
+  // specification states them, through the HEVC and AV1 programs of the microcode image, then
+  // the lanes of A1P, B1M and B1P gathered by programs of our own, then traffic with partitions
+  task automatic test_partner();
+    tb_program  probe = partner_probe(300);
+    tb_program  above_probe = partner_probe(330, P_B1P, P_B1, P_B, P_B1M);
+    tb_record_t records [$];
+    int         index;
+    int         first;
+    watchdog_cycles = env.cycle + 400000;
+    cfg_log2 = 4;
+    cfg_width = 64;
+    cfg_dist[0] = 8'd2;
+    cfg_dist[16] = 8'd2;
+    power_up();
+    // The stores keep no content that the specification names through a power-on
+    env.model.forget_stores();
+    load_program(probe);
+    load_program(above_probe);
+    load_image();
+    configure();
+    // No collocated unit is available, in either half
+    for (int e = 0; e < 256; e++)
+      put_col_entry(90, e, '0);
+    start_ucode(int'(UC_HEVC));
+    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 90, 0)));
+    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 90, 0)));
+    feed(records);
+
+    for (int s = 4; s <= 8; s += 4) begin
+      // Second PU of a vertical split, AMVP. A0 is unavailable, so the A candidate is A1, which
+      // lies in the first PU: clause 6.4.2 makes it available, z-order does not, and A1P reads
+      // the first PU at (x - 1, y). B0 is unavailable, so B is B1 (B1P is B1 here), the above
+      // unit of the CU's last column. The list is [first PU, above s - 1].
+      for (int mode = 0; mode < 3; mode++) begin
+        case_begin({"partner_hevc_amvp_a1_of_first_pu_", partner_mode_name(mode, s)});
+        partner_split(mode, s, 1'b0, 0, 1'b0, index);
+        partner_expect(index, 0, PARTNER_PU, "AMVP candidate 0 is A1, the first PU");
+        partner_expect(index, 1, PARTNER_ABOVE + s - 1, "AMVP candidate 1 is B1");
+        case_end();
+      end
+      // The same PUs in merge: clause 8.5.3.2.3 drops A1 (code 2 reads it as unavailable), and
+      // A0 and B0 are unavailable, so the list is [B1 = above s - 1, B2 = above part - 1, ...]
+      for (int mode = 0; mode < 3; mode++) begin
+        case_begin({"partner_hevc_merge_a1_dropped_", partner_mode_name(mode, s)});
+        partner_split(mode, s, 1'b1, 0, 1'b0, index);
+        partner_expect(index, 0, PARTNER_ABOVE + s - 1, "merge candidate 0 is B1, A1 being dropped");
+        case_end();
+      end
+      // Second PU of a horizontal split, merge: clause 8.5.3.2.3 drops B1 (B1M is none), A0
+      // and B0 are unavailable, so the list is [A1 = left s - 1, B2 = left part - 1, ...]
+      for (int mode = 3; mode < 6; mode++) begin
+        case_begin({"partner_hevc_merge_b1_dropped_", partner_mode_name(mode, s)});
+        partner_split(mode, s, 1'b1, 1, 1'b0, index);
+        partner_expect(index, 0, PARTNER_LEFT + partner_part(mode, s) - 1,
+                       "merge candidate 1 is B2, B1 being dropped");
+        case_end();
+      end
+      // The same PUs in AMVP: A is A1 (left s - 1). Clause 6.4.2 keeps B1, which lies in the
+      // first PU, and B1P reads that PU at (x, y - 1), so B is the first PU for all three modes.
+      // Code 5 would have kept it for 2NxN only: for 2NxnU and 2NxnD, B1 lies in a quarter after
+      // the PU's in z-order, and B fell to B2 (left part - 1).
+      for (int mode = 3; mode < 6; mode++) begin
+        case_begin({"partner_hevc_amvp_b1_kept_", partner_mode_name(mode, s)});
+        partner_split(mode, s, 1'b0, 0, 1'b0, index);
+        partner_expect(index, 0, PARTNER_LEFT + s - 1, "AMVP candidate 0 is A1");
+        partner_expect(index, 1, PARTNER_PU, "AMVP candidate 1 is B1, the first PU");
+        case_end();
+      end
+      // NxN, PU 1: A0 lies in PU 2, not yet decoded (the exception of clause 6.4.2), so the A
+      // candidate is A1 in PU 0; x AND h_m1 is zero, so A1P is A1. Merge keeps B1 (B1M is B1).
+      case_begin($sformatf("partner_hevc_nxn_pu1_amvp_cu%0d", 4*s));
+      partner_nxn(s, 1, 1'b0, 0, index);
+      partner_expect(index, 0, PARTNER_PU, "AMVP candidate 0 is A1 in PU 0, A0 being unavailable");
+      partner_expect(index, 1, PARTNER_ABOVE + s - 1, "AMVP candidate 1 is B1");
+      case_end();
+      case_begin($sformatf("partner_hevc_nxn_pu1_merge_cu%0d", 4*s));
+      partner_nxn(s, 1, 1'b1, 1, index);
+      partner_expect(index, 0, PARTNER_ABOVE + s - 1, "merge candidate 1 is B1, after A1 in PU 0");
+      case_end();
+      // NxN, PU 3: A1 in PU 2, B1 in PU 1, B2 in PU 0, A0 and B0 unavailable. Merge is
+      // [PU 2, PU 1, PU 0, ...], AMVP [PU 2, PU 1].
+      case_begin($sformatf("partner_hevc_nxn_pu3_merge_cu%0d", 4*s));
+      partner_nxn(s, 3, 1'b1, 1, index);
+      partner_expect(index, 0, PARTNER_PU + 1, "merge candidate 1 is B1 in PU 1");
+      case_end();
+      case_begin($sformatf("partner_hevc_nxn_pu3_amvp_cu%0d", 4*s));
+      partner_nxn(s, 3, 1'b0, 0, index);
+      partner_expect(index, 0, PARTNER_PU + 2, "AMVP candidate 0 is A1 in PU 2");
+      partner_expect(index, 1, PARTNER_PU + 1, "AMVP candidate 1 is B1 in PU 1");
+      case_end();
+    end
+
+    // An intra first PU stored unavailable units. Split vertically, A1P gives nothing and A0 is
+    // unavailable, so the AMVP list is [B1 = above s - 1] and candidate 1 is the zero fill.
+    for (int s = 4; s <= 8; s += 4) begin
+      int mode = s == 4 ? 0 : 2;
+      case_begin({"partner_hevc_amvp_intra_first_pu_", partner_mode_name(mode, s)});
+      partner_split(mode, s, 1'b0, 0, 1'b1, index);
+      partner_expect(index, 0, PARTNER_ABOVE + s - 1, "AMVP candidate 0 is B1, A1P reading an intra unit");
+      partner_expect(index, 1, 0, "AMVP candidate 1 is the zero fill");
+      case_end();
+    end
+    // Split horizontally, B1P gives nothing and B0 is unavailable, so B falls to B2 and the list
+    // is [A1 = left s - 1, B2 = left part - 1]
+    for (int s = 4; s <= 8; s += 4) begin
+      int mode = s == 4 ? 4 : 3;
+      case_begin({"partner_hevc_amvp_intra_first_pu_", partner_mode_name(mode, s)});
+      partner_split(mode, s, 1'b0, 0, 1'b1, index);
+      partner_expect(index, 0, PARTNER_LEFT + s - 1, "AMVP candidate 0 is A1");
+      partner_expect(index, 1, PARTNER_LEFT + partner_part(mode, s) - 1,
+                     "AMVP candidate 1 is B2, B1P reading an intra unit");
+      case_end();
+    end
+    check_status("after the HEVC partner cases");
+    stop_core();
+
+    // AV1: the stack gathers B, A and A1P in V1, then B1 and B0, and CORNER apart. All spatial
+    // lanes weigh 2, and a pruned duplicate adds its weight, so a block that A and A1P both name
+    // weighs 4 and sorts first. NEARESTMV (merge, index 0) then shows it.
+    start_ucode(int'(UC_AV1));
+    for (int s = 4; s <= 8; s += 4) begin
+      // PARTITION_VERT: the right half's A and A1P are the left half (1400); B, B1 and CORNER
+      // are above s/2, above s - 1 and above s/2 - 1, B0 is unavailable
+      case_begin($sformatf("partner_av1_vert_right_half_block%0d", 4*s));
+      partner_paint(s, s, s);
+      feed_one(exact_pu(s, s, s/2, s, PARTNER_PU, partner_id, 0));
+      index = pending_results();
+      feed_one(make_record(pu_header(s + s/2, s, s/2 - 1, s - 1, 1'b1, 0), mvd_payload()));
+      wait_quiet();
+      partner_expect(index, 0, PARTNER_PU, "NEARESTMV is the left half, named by A and A1P");
+      case_end();
+    end
+    // PARTITION_VERT_4 of a 32x32 block at (8, 8): block k at 8 + 2k takes block k - 1 through
+    // A and A1P (weight 4), ahead of B (above 2k), B1 (above 2k + 1) and B0 (above 2k + 2)
+    case_begin("partner_av1_vert4_later_blocks_block32");
+    partner_paint(8, 8, 8);
+    feed_one(exact_pu(8, 8, 2, 8, PARTNER_PU, partner_id, 0));
+    index = pending_results();
+    for (int k = 1; k < 4; k++)
+      feed_one(make_record(pu_header(8 + 2*k, 8, 1, 7, 1'b1, 0), mvd_payload()));
+    wait_quiet();
+    for (int k = 1; k < 4; k++)
+      partner_expect(index + k - 1, 0, PARTNER_PU, $sformatf("NEARESTMV of block %0d is the block to its left", k));
+    case_end();
+    // PARTITION_VERT_A of a 16x16 block at (4, 4): squares at (4, 4) (1400) and (4, 6) (1401),
+    // then the right half. A1P reads the upper square, as A does, so it weighs 4 and sorts
+    // first; the lower square is missed (the listed deviation), and the stack is [upper
+    // square, B = above 2, B1 = above 3, CORNER = above 1] with zero MVs from index 4.
+    for (int merge_idx = 0; merge_idx <= 4; merge_idx += 4) begin
+      case_begin($sformatf("partner_av1_vert_a_right_half_index%0d", merge_idx));
+      partner_paint(4, 4, 4);
+      feed_one(exact_pu(4, 4, 2, 2, PARTNER_PU, partner_id, 0));
+      feed_one(exact_pu(4, 6, 2, 2, PARTNER_PU + 1, partner_id, 0));
+      index = pending_results();
+      feed_one(make_record(pu_header(6, 4, 1, 3, 1'b1, merge_idx), mvd_payload()));
+      wait_quiet();
+      if (merge_idx == 0)
+        partner_expect(index, 0, PARTNER_PU, "NEARESTMV is the upper square, named by A and A1P");
+      else
+        partner_expect(index, 0, 0, "index 4 is the zero fill: the lower square is not in the stack");
+      case_end();
+    end
+    // PARTITION_HORZ_A of a 16x16 block at (4, 4): squares at (4, 4) (1400) and (6, 4) (1401),
+    // then the lower half. AV1 gathers B1 as code 5, which reads the right square (7, 5), below
+    // the lower half in z-order. The stack is [B = upper left square, A = left 2, A1 = left 3,
+    // B1 = right square, CORNER = left 1]; B1P would have read the left square a second time.
+    for (int merge_idx = 0; merge_idx <= 3; merge_idx += 3) begin
+      case_begin($sformatf("partner_av1_horz_a_lower_half_index%0d", merge_idx));
+      partner_paint(4, 4, 4);
+      feed_one(exact_pu(4, 4, 2, 2, PARTNER_PU, partner_id, 0));
+      feed_one(exact_pu(6, 4, 2, 2, PARTNER_PU + 1, partner_id, 0));
+      index = pending_results();
+      feed_one(make_record(pu_header(4, 6, 3, 1, 1'b1, merge_idx), mvd_payload()));
+      wait_quiet();
+      if (merge_idx == 0)
+        partner_expect(index, 0, PARTNER_PU, "NEARESTMV is B, the upper left square");
+      else
+        partner_expect(index, 0, PARTNER_PU + 1, "index 3 is B1, the upper right square");
+      case_end();
+    end
+    // PARTITION_HORZ_4 of a 16x16 block at (4, 4), blocks k of 4x1 at (4, 4 + k) with MVs
+    // 1400 + k. A and A1 are both the left unit (left k, weight 4) and B is block k - 1. B1
+    // (7, 3 + k) is block k - 1 as well, but code 5 reads it only for block 2: for blocks 1
+    // and 3 it lies later in z-order (the listed deviation), so the block above weighs 2 and
+    // sorts after the left unit. For block 2 both weigh 4 and B, in the lower lane, stays first.
+    case_begin("partner_av1_horz4_later_blocks_block16");
+    for (int k = 1; k < 4; k++) begin
+      partner_paint(4, 4, 4);
+      for (int i = 0; i < k; i++)
+        feed_one(exact_pu(4, 4 + i, 4, 1, PARTNER_PU + i, partner_id, 0));
+      index = pending_results();
+      feed_one(make_record(pu_header(4, 4 + k, 3, 0, 1'b1, 0), mvd_payload()));
+      wait_quiet();
+      if (k == 2)
+        partner_expect(index, 0, PARTNER_PU + 1, "NEARESTMV of block 2 is block 1, named by B and B1");
+      else
+        partner_expect(index, 0, PARTNER_LEFT + k,
+                       $sformatf("NEARESTMV of block %0d is the left unit, B1 being missed", k));
+    end
+    case_end();
+    // PARTITION_VERT with an intra left half: A and A1P give nothing, the stack is [B = above 2,
+    // B1 = above 3, CORNER = above 1]
+    case_begin("partner_av1_vert_intra_left_half");
+    partner_paint(4, 4, 4);
+    feed_one(make_record(pu_header(4, 4, 1, 3, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 1'b1), mvd_payload()));
+    index = pending_results();
+    feed_one(make_record(pu_header(6, 4, 1, 3, 1'b1, 0), mvd_payload()));
+    wait_quiet();
+    partner_expect(index, 0, PARTNER_ABOVE + 2, "NEARESTMV is B, the left half being intra");
+    check_status("after the AV1 partner cases");
+    case_end();
+    stop_core();
+
+    // The lanes themselves, through our own programs: each PU sends B1M, ABOVE_0, A1P and B1P
+    // (in the third run B1P, B1, B and B1M) as gathered (zero MVs for an unavailable lane), then
+    // its own MV, which is its MVD (base + its number). Rows 0 to 6 are one PU, row 7 six PUs:
+    // columns 0, 1 to 6, 7, 8, 9 to 14, 15. Column c is in bank (c + c div 4) mod 4. No PU
+    // before the last of the second run has B1 and ABOVE_0 at different columns of one bank,
+    // and B1P shares the read of B1M or of ABOVE_0.
+    begin
+      int    row7_x [6] = '{0, 1, 7, 8, 9, 15};
+      int    row7_w [6] = '{1, 6, 1, 1, 6, 1};
+      string names [3] = '{"partner_probe_lanes", "partner_probe_b1m_takes_a_bank", "partner_probe_b1p_takes_a_bank"};
+      for (int run = 0; run < 3; run++) begin
+        int base = 2000 + 100*run;
+        case_begin(names[run]);
+        start_core(run < 2 ? 300 : 330);
+        records.delete();
+        records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
+        records.push_back(make_record(pu_header(0, 0, 15, 6), mvd_payload(base, run)));
+        for (int k = 0; k < 6; k++)
+          records.push_back(make_record(pu_header(row7_x[k], 7, row7_w[k] - 1, 0), mvd_payload(base + 1 + k, run)));
+        feed(records);
+        first = pending_results();
+        records.delete();
+        if (run == 0) begin
+          // Two 4x4 PUs, the second PU of a 2NxN split below them, then an nLx2N split at (8, 8)
+          records.push_back(make_record(pu_header(0, 8, 3, 3), mvd_payload(base + 7, run)));
+          records.push_back(make_record(pu_header(4, 8, 3, 3), mvd_payload(base + 8, run)));
+          records.push_back(make_record(pu_header(0, 12, 7, 3), mvd_payload(base + 9, run)));
+          records.push_back(make_record(pu_header(8, 8, 1, 7), mvd_payload(base + 10, run)));
+          records.push_back(make_record(pu_header(10, 8, 5, 7), mvd_payload(base + 11, run)));
+        end else if (run == 1) begin
+          // Two 4x8 PUs
+          records.push_back(make_record(pu_header(0, 8, 3, 7), mvd_payload(base + 7, run)));
+          records.push_back(make_record(pu_header(4, 8, 3, 7), mvd_payload(base + 8, run)));
+        end else begin
+          // A 2NxN split at (0, 8) and a 2NxnU split at (8, 8), both CUs of 8x8 units
+          records.push_back(make_record(pu_header(0, 8, 7, 3), mvd_payload(base + 7, run)));
+          records.push_back(make_record(pu_header(0, 12, 7, 3), mvd_payload(base + 8, run)));
+          records.push_back(make_record(pu_header(8, 8, 7, 1), mvd_payload(base + 9, run)));
+          records.push_back(make_record(pu_header(8, 10, 7, 5), mvd_payload(base + 10, run)));
+        end
+        feed(records);
+        wait_quiet();
+        if (run < 2)
+          lite_expect_masked(R_STATUS, 32'h0, 32'h20, "STATUS bank conflict bit");
+        if (run == 0) begin
+          // (0, 12) 8x4: y AND w_m1 = 4, so B1M is none and takes no bank, and ABOVE_0 (0, 11), in
+          // the 4x4 PU at (0, 8), is read although B1 (7, 11) would be in its bank 0. A1P is A1
+          // (-1, 15), left of the tile. B1P is B, the unit of ABOVE_0, and shares its read, where
+          // B1 would have lost bank 0.
+          index = first + 5*2;
+          expect_mv(index, 0, 0, 0, "2NxN second PU: B1M is none");
+          expect_mv(index + 1, 0, base + 7, run, "2NxN second PU: ABOVE_0, no bank taken by B1M");
+          expect_mv(index + 2, 0, 0, 0, "2NxN second PU: A1P is A1, outside the tile");
+          expect_mv(index + 3, 0, base + 7, run, "2NxN second PU: B1P is B (0, 11), not B1 (7, 11)");
+          // (10, 8) 6x8: x AND h_m1 = 2, so A1P is A (9, 8), in the first PU; y AND w_m1 = 0, so
+          // B1M and B1P are B1 (15, 7), in bank 2, and ABOVE_0 (10, 7) is in bank 0
+          index = first + 5*4;
+          expect_mv(index, 0, base + 6, run, "nLx2N second PU: B1M is B1");
+          expect_mv(index + 1, 0, base + 5, run, "nLx2N second PU: ABOVE_0");
+          expect_mv(index + 2, 0, base + 10, run, "nLx2N second PU: A1P is A, the first PU");
+          expect_mv(index + 3, 0, base + 6, run, "nLx2N second PU: B1P is B1");
+        end else if (run == 1) begin
+          // (8, 8) 8x4: y AND w_m1 = 0, so B1M is B1 (15, 7) and takes bank 2 in lane 0, and
+          // ABOVE_0 (8, 7), another unit of bank 2, is unavailable with STATUS bit 5 set. A1P
+          // is A1 (7, 11), in the second 4x8 PU, and B1P is B1, sharing the read of lane 0.
+          index = pending_results();
+          feed_one(make_record(pu_header(8, 8, 7, 3), mvd_payload(base + 9, run)));
+          wait_quiet();
+          expect_mv(index, 0, base + 6, run, "2NxN first PU: B1M is B1");
+          expect_mv(index + 1, 0, 0, 0, "2NxN first PU: ABOVE_0 loses bank 2 to B1M");
+          expect_mv(index + 2, 0, base + 8, run, "2NxN first PU: A1P is A1");
+          expect_mv(index + 3, 0, base + 6, run, "2NxN first PU: B1P is B1");
+          lite_expect_masked(R_STATUS, 32'h20, 32'h20, "STATUS bank conflict bit after B1M met ABOVE_0");
+        end else begin
+          // B and B1 of a PU 8 units wide at x = 0 or 8 lie in one bank. Lane 0, B1P, takes the
+          // bank for the unit that it resolves to, and of B1 and B the lane that names another
+          // unit loses. First PUs: B1P is B1, and B loses. (0, 12): B1P is B (0, 11), and B1
+          // (7, 11), available by z-order, loses. (8, 10), second of the 2NxnU split: B1P is B
+          // (8, 9) in the first PU, and B1 (15, 9) is later in z-order.
+          int    expected [4][4] = '{'{base + 3, base + 3, 0, base + 3}, '{base + 7, 0, base + 7, 0},
+                                     '{base + 6, base + 6, 0, base + 6}, '{base + 9, 0, base + 9, 0}};
+          string pus [4] = '{"2NxN first PU", "2NxN second PU", "2NxnU first PU", "2NxnU second PU"};
+          string lanes [4] = '{"B1P", "B1", "B", "B1M"};
+          for (int pu = 0; pu < 4; pu++)
+            for (int lane = 0; lane < 4; lane++)
+              expect_mv(first + 5*pu + lane, 0, expected[pu][lane], expected[pu][lane] == 0 ? 0 : run,
+                        $sformatf("%s: %s", pus[pu], lanes[lane]));
+          lite_expect_masked(R_STATUS, 32'h20, 32'h20, "STATUS bank conflict bit after B1P met B and B1");
+        end
+        check_status("after the probe");
+        case_end();
+        stop_core();
+      end
+    end
+
+    // CTUs of 32 units, where x AND h_m1 and y AND w_m1 reach bit 4
+    cfg_log2 = 5;
+    cfg_width = 32;
+    configure();
+    clear_row_slot(10);
+    // PARTITION_VERT of a 128x128 superblock in CTU row 1: the right half at (16, 0) takes the
+    // left half through A and A1P (16 AND 31 = 16), ahead of B (16, -1) and B1 (31, -1) and of
+    // CORNER (15, -1) from SEED, all painted in row 31 of the CTU above (1100 + column). B0 lies
+    // outside the tile, and the outer rows come from a cleared slot.
+    case_begin("partner_av1_vert_right_half_block128");
+    start_ucode(int'(UC_AV1));
+    partner_id++;
+    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
+    feed_one(exact_pu(0, 0, 32, 32, 1500, partner_id, 0));
+    feed_one(exact_pu(15, 31, 1, 1, PARTNER_ABOVE + 15, partner_id, 0));
+    feed_one(exact_pu(16, 31, 1, 1, PARTNER_ABOVE + 16, partner_id, 0));
+    feed_one(exact_pu(31, 31, 1, 1, PARTNER_ABOVE + 31, partner_id, 0));
+    feed_one(make_record(ctu_header(0, 1, 1'b0, 1'b0, 1'b0, 1'b1), ctu_payload(10)));
+    feed_one(exact_pu(0, 0, 16, 32, PARTNER_PU, partner_id, 0));
+    index = pending_results();
+    feed_one(make_record(pu_header(16, 0, 15, 31, 1'b1, 0), mvd_payload()));
+    wait_quiet();
+    partner_expect(index, 0, PARTNER_PU, "NEARESTMV is the left half, named by A and A1P");
+    check_status("after the superblock of 32 units");
+    case_end();
+    stop_core();
+    // Our probe program: a left half (0, 0) 16x32, the right half (16, 0), whose A1P is A (15, 0),
+    // then (0, 16) 32x16, whose B1M is none (16 AND 31 = 16) and whose ABOVE_0 (0, 15) and B1P,
+    // resolved to B, are the left half, where B1 (31, 15) would be the right half. Row 0 of
+    // CTU row 0 has nothing above it.
+    case_begin("partner_probe_bit4");
+    start_core(300);
+    feed_one(make_record(ctu_header(0, 0), ctu_payload()));
+    feed_one(make_record(pu_header(0, 0, 15, 31), mvd_payload(2300, 3)));
+    index = pending_results();
+    feed_one(make_record(pu_header(16, 0, 15, 31), mvd_payload(2301, 3)));
+    feed_one(make_record(pu_header(0, 16, 31, 15), mvd_payload(2302, 3)));
+    wait_quiet();
+    expect_mv(index, 0, 0, 0, "right half: B1M is B1, above the CTU row 0");
+    expect_mv(index + 1, 0, 0, 0, "right half: ABOVE_0, above the CTU row 0");
+    expect_mv(index + 2, 0, 2300, 3, "right half: A1P is A, the left half");
+    expect_mv(index + 3, 0, 0, 0, "right half: B1P is B1, above the CTU row 0");
+    expect_mv(index + 5, 0, 0, 0, "(0, 16) 32x16: B1M is none");
+    expect_mv(index + 6, 0, 2300, 3, "(0, 16) 32x16: ABOVE_0 is the left half");
+    expect_mv(index + 7, 0, 0, 0, "(0, 16) 32x16: A1P is A1, outside the tile");
+    expect_mv(index + 8, 0, 2300, 3, "(0, 16) 32x16: B1P is B, the left half");
+    check_status("after the probe of bit 4");
+    case_end();
+    stop_core();
+
+    // Traffic with partitions against the model, two rows of two CTUs: HEVC part modes, then
+    // AV1 partitions
+    cfg_log2 = 4;
+    cfg_width = 32;
+    configure();
+    case_begin("partner_hevc_partition_traffic");
+    for (int b = 91; b < 94; b++)
+      fill_col_block(b, 85, 256);
+    start_ucode(int'(UC_HEVC));
+    records.delete();
+    hevc_rows(records, 0, 2, 91, 0, 1'b0, 50, 5, 1'b1);
+    records.push_back(end_record_saving(1'b1, 1'b0, 0, 3));
+    partner_traffic_counts(records, "HEVC");
+    feed(records);
+    wait_quiet(150000);
+    check_status("after HEVC partition traffic");
+    check_memory("HEVC partition traffic");
+    case_end();
+    stop_core();
+
+    case_begin("partner_av1_partition_traffic");
+    for (int slot = 0; slot < 2; slot++)
+      clear_row_slot(slot);
+    start_ucode(int'(UC_AV1));
+    records.delete();
+    av1_rows(records, 0, 2, 50, 5, 1'b1);
+    partner_traffic_counts(records, "AV1");
+    feed(records);
+    wait_quiet(150000);
+    check_status("after AV1 partition traffic");
+    check_memory("AV1 partition traffic");
+    case_end();
+    stop_core();
+    check_status("after stopping");
   endtask
