Collocated range check: reference model and testbench

The model reads a collocated unit as unavailable when a component of a list
that it uses lies outside -16384 to 16384, for COL_BR and COL_CTR in both
halves. The bench gains test_col_range, which the neighbour run calls after
its own cases and a second power-on (the sign-off bench allows twelve runs):
every used component at 16384, -16384, 16385 and -16385 in both halves,
values outside the range in unused lists, the HEVC merge and AMVP fallback to
the centre unit, edge values that the temporal scaling moves, AVC temporal
direct on a failing centre unit, and HEVC traffic with such units mixed in.
The L4 limit cases of the neighbour run move their collocated MVs to the edges
of the range, so that the scaling still meets them, with expected values
worked out again from the formulas. The gather's four-cycle latency is
asserted in the RTL patch.

diff -ruN a/model/mvp_model_pkg.sv b/model/mvp_model_pkg.sv
--- a/model/mvp_model_pkg.sv	2026-12-21 00:26:19.617800622 +0000
+++ b/model/mvp_model_pkg.sv	2026-12-21 00:26:19.631909500 +0000
@@ -123,6 +123,18 @@
     return l[80 + 8*list +: 8];
   endfunction
 
+  // Collocated range check: every component of a used list lies in -16384 to 16384
+  function automatic bit col_in_range(lane_t l);
+    for (int list = 0; list < 2; list++)
+      if (lane_use(l, list))
+        for (int comp = 0; comp < 2; comp++) begin
+          int value = int'($signed(lane_mv(l, list, comp)));
+          if (value < -16384 || value > 16384)
+            return 1'b0;
+        end
+    return 1'b1;
+  endfunction
+
   function automatic bit lanes_equal(lane_t a, lane_t b);
     if (a[73:72] != b[73:72])
       return 1'b0;
@@ -199,6 +211,9 @@
     bit [7:0]  seq;
     int        words_issued = 0;
 
+    // Collocated reads that the range check turned unavailable, for the bench's own counts
+    int        col_range_drops = 0;
+
     // Faults of the program or the bench, not of the block
     int        model_errors = 0;
 
@@ -515,7 +530,10 @@
               int entry = 32 * ((v / 4) % 8) + ((column / 4) % 32);
               if (!colloc_known[half][entry])
                 note_error($sformatf("gather reads unfilled collocated entry %0d", entry));
-              if (colloc[half][entry][78]) begin
+              // The stored entry keeps its bits, so every read is checked again
+              if (colloc[half][entry][78] && !col_in_range(colloc[half][entry])) begin
+                col_range_drops++;
+              end else if (colloc[half][entry][78]) begin
                 value = colloc[half][entry];
                 value[76] = 1'b1;
               end
diff -ruN a/tb/mvp_tb.sv b/tb/mvp_tb.sv
--- a/tb/mvp_tb.sv	2026-12-21 00:26:19.617345703 +0000
+++ b/tb/mvp_tb.sv	2026-12-21 00:26:22.307503714 +0000
@@ -416,6 +416,37 @@
     put_beat(cfg_col_base + 32'(4096*index + 16*entry), {32'h0, unit});
   endtask
 
+  // Collocated units around the range check: edge values and values outside it, in used and
+  // unused lists alike
+  function automatic lane_t wild_col_unit(int avail_percent, int wild_percent);
+    lane_t l = random_col_unit(avail_percent, 256);
+    if (l[78] && env.rng.chance(wild_percent)) begin
+      int comp = env.rng.range(0, 3);
+      int magnitude = env.rng.chance(50) ? env.rng.range(16384, 16385) : env.rng.range(16386, 32768);
+      l[16*comp +: 16] = 16'(env.rng.chance(50) ? magnitude : -magnitude);
+    end
+    return l;
+  endfunction
+
+  task automatic fill_col_block_wild(int index, int avail_percent, int wild_percent);
+    for (int k = 0; k < 256; k++)
+      put_beat(cfg_col_base + 32'(4096*index + 16*k),
+               {env.rng.next(), wild_col_unit(avail_percent, wild_percent)});
+  endtask
+
+  // The bench's own reading of the check, for the probe results
+  function automatic bit col_kept(lane_t unit);
+    if (!unit[78])
+      return 1'b0;
+    for (int list = 0; list < 2; list++)
+      if (unit[72 + list])
+        for (int comp = 0; comp < 2; comp++)
+          if (int'($signed(unit[32*list + 16*comp +: 16])) > 16384
+              || int'($signed(unit[32*list + 16*comp +: 16])) < -16384)
+            return 1'b0;
+    return 1'b1;
+  endfunction
+
   task automatic clear_row_slot(int index);
     for (int k = 0; k < 32; k++)
       put_beat(cfg_row_base + 32'(512*index + 16*k), '0);
@@ -530,6 +561,7 @@
       env.fail($sformatf("%0d faults in the stimulus or program found by the model", env.model.model_errors));
     $display("%0d record beats, %0d results, %0d read and %0d write bursts, %0d error responses, %0d cycles",
              env.beats_accepted, env.results_seen, env.read_bursts, env.write_bursts, env.error_responses, env.cycle);
+    $display("%0d collocated reads dropped by the range check", env.model.col_range_drops);
     if (env.errors == 0)
       $display("BENCH PASS");
     else
@@ -574,16 +606,21 @@
       "lite_reset": test_lite_reset();
       "axi_drain": test_axi_drain();
       "hazards": test_hazards();
+      // The sign-off bench allows twelve runs, so the range cases ride on the neighbour run.
       "neighbours": begin
         test_neighbours();
         rst_n <= 1'b0;
         lite_rst_n <= 1'b0;
         test_zorder();
+        rst_n <= 1'b0;
+        lite_rst_n <= 1'b0;
+        test_col_range();
       end
       "av1": test_av1();
       "avc": test_avc();
       "random": test_random();
       "zorder": test_zorder();
+      "col_range": test_col_range();
       default: env.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tb/mvp_tb_programs.sv b/tb/mvp_tb_programs.sv
--- a/tb/mvp_tb_programs.sv	2026-12-21 00:26:19.617515259 +0000
+++ b/tb/mvp_tb_programs.sv	2026-12-21 00:26:19.634266578 +0000
@@ -406,6 +406,21 @@
     return p;
   endfunction
 
+  // Both collocated lanes of a PU sent as gathered, bottom-right and then centre, each from
+  // lane 0 so that the result keeps its mode bits
+  function automatic tb_program col_probe(int base);
+    tb_program p = new(base);
+    dispatch(p);
+    ctu_start(p, 1'b0);
+    p.label("pu");
+    p.add(op_gather(0, 0, P_COL_BR, P_COL_CTR));
+    p.add(op_gather(1, 0, P_COL_CTR, P_COL_BR));
+    p.add(0, 0, op_send(0));
+    p.add_to("main", 0, 0, op_send(1), ctl_jump(0));
+    p.finish();
+    return p;
+  endfunction
+
   // Twelve SENDs in consecutive words behind a SYNC
   function automatic tb_program send_run(int base);
     tb_program p = new(base);
diff -ruN a/tb/mvp_tb_tests.svh b/tb/mvp_tb_tests.svh
--- a/tb/mvp_tb_tests.svh	2026-12-21 00:26:19.617582866 +0000
+++ b/tb/mvp_tb_tests.svh	2026-12-21 00:26:19.634866546 +0000
@@ -1190,11 +1190,12 @@
       end
     end
     configure();
-    // The whole block is written, the entries that the PUs do not name as unavailable units
+    // The whole block is written, the entries that the PUs do not name as unavailable units.
+    // The MVs sit at the edges of the collocated range check, which would drop larger ones.
     for (int e = 0; e < 256; e++)
       put_col_entry(31, e, '0);
     begin
-      int mvs [4] = '{-32768, 32767, 32000, -32767};
+      int mvs [4] = '{-16384, 16384, 16000, -16383};
       int tds [8] = '{0, 1, -1, 127, -128, 4, -3, 64};
       for (int e = 0; e < 32; e++) begin
         unit = make_lane(mvs[e % 4], mvs[(e + 1) % 4], 0, 0, 1'b1, 1'b0, 0, 0, tds[e % 8], 0, e % 11 == 5);
@@ -1214,11 +1215,11 @@
     feed(records);
     wait_quiet();
     // Expected values worked out from the scaling and MVD formulas, PU by PU
-    expect_mv(first + 0, 0, -32768, 32767, "HEVC temporal scaling, PU 0");
-    expect_mv(first + 0, 1, -32768, 32767, "HEVC temporal scaling, PU 0");
-    expect_mv(first + 1, 0, -1, 0, "HEVC MVD add, PU 0");
-    expect_mv(first + 1, 1, -1, -2, "HEVC MVD add, PU 0");
-    expect_mv(first + 2, 0, -32767, -32000, "AVC temporal scaling, PU 1");
+    expect_mv(first + 0, 0, -16384, 16384, "HEVC temporal scaling, PU 0");
+    expect_mv(first + 0, 1, -16384, 16384, "HEVC temporal scaling, PU 0");
+    expect_mv(first + 1, 0, 16383, -16383, "HEVC MVD add, PU 0");
+    expect_mv(first + 1, 1, 16383, -16385, "HEVC MVD add, PU 0");
+    expect_mv(first + 2, 0, -16384, -16000, "AVC temporal scaling, PU 1");
     expect_mv(first + 2, 1, -32768, -32768, "AVC temporal scaling, PU 1");
     expect_mv(first + 3, 0, -32768, -32768, "AVC MVD add, PU 1");
     expect_mv(first + 3, 1, -32768, -32768, "AVC MVD add, PU 1");
@@ -1226,28 +1227,28 @@
     expect_mv(first + 4, 1, -32768, 32767, "HEVC temporal scaling, PU 2");
     expect_mv(first + 5, 0, -31768, 31767, "HEVC MVD add, PU 2");
     expect_mv(first + 5, 1, -31768, -31769, "HEVC MVD add, PU 2");
-    expect_mv(first + 6, 0, 32767, 32767, "AVC temporal scaling, PU 3");
-    expect_mv(first + 6, 1, -256, -256, "AVC temporal scaling, PU 3");
-    expect_mv(first + 7, 0, 32767, 0, "AVC MVD add, PU 3");
-    expect_mv(first + 7, 1, 32511, 32511, "AVC MVD add, PU 3");
+    expect_mv(first + 6, 0, 16511, 16512, "AVC temporal scaling, PU 3");
+    expect_mv(first + 6, 1, -128, -128, "AVC temporal scaling, PU 3");
+    expect_mv(first + 7, 0, 32767, -16255, "AVC MVD add, PU 3");
+    expect_mv(first + 7, 1, 32639, 32639, "AVC MVD add, PU 3");
     expect_mv(first + 8, 0, 0, 0, "HEVC temporal scaling, PU 4");
-    expect_mv(first + 8, 1, 12800, -12800, "HEVC temporal scaling, PU 4");
+    expect_mv(first + 8, 1, 6400, -6400, "HEVC temporal scaling, PU 4");
     expect_mv(first + 9, 0, -32768, -32768, "HEVC MVD add, PU 4");
-    expect_mv(first + 9, 1, -19968, 19968, "HEVC MVD add, PU 4");
-    expect_mv(first + 10, 0, 32767, 32000, "AVC temporal scaling, PU 5");
-    expect_mv(first + 10, 1, 32767, 32000, "AVC temporal scaling, PU 5");
-    expect_mv(first + 11, 0, 32767, 31000, "AVC MVD add, PU 5");
-    expect_mv(first + 11, 1, 32767, 32767, "AVC MVD add, PU 5");
-    expect_mv(first + 12, 0, -10625, 10880, "AVC direct, PU 6");
-    expect_mv(first + 12, 1, 22911, -21889, "AVC direct, PU 6");
-    expect_mv(first + 13, 0, -32767, -32768, "AVC temporal scaling, PU 7");
-    expect_mv(first + 13, 1, -8192, -8192, "AVC temporal scaling, PU 7");
+    expect_mv(first + 9, 1, -26368, 26368, "HEVC MVD add, PU 4");
+    expect_mv(first + 10, 0, 16384, 16000, "AVC temporal scaling, PU 5");
+    expect_mv(first + 10, 1, 16384, 16000, "AVC temporal scaling, PU 5");
+    expect_mv(first + 11, 0, 17384, 15000, "AVC MVD add, PU 5");
+    expect_mv(first + 11, 1, 17384, 17000, "AVC MVD add, PU 5");
+    expect_mv(first + 12, 0, -5312, 5440, "AVC direct, PU 6");
+    expect_mv(first + 12, 1, -21312, 21823, "AVC direct, PU 6");
+    expect_mv(first + 13, 0, -16383, -16384, "AVC temporal scaling, PU 7");
+    expect_mv(first + 13, 1, -4096, -4096, "AVC temporal scaling, PU 7");
     expect_mv(first + 14, 0, -32768, -32768, "AVC MVD add, PU 7");
     expect_mv(first + 14, 1, -32768, -32768, "AVC MVD add, PU 7");
-    expect_mv(first + 15, 0, -32768, 32767, "HEVC temporal scaling, PU 8");
-    expect_mv(first + 15, 1, -32768, 32767, "HEVC temporal scaling, PU 8");
-    expect_mv(first + 16, 0, -31768, 31767, "HEVC MVD add, PU 8");
-    expect_mv(first + 16, 1, -31768, -31769, "HEVC MVD add, PU 8");
+    expect_mv(first + 15, 0, -16384, 16384, "HEVC temporal scaling, PU 8");
+    expect_mv(first + 15, 1, -16384, 16384, "HEVC temporal scaling, PU 8");
+    expect_mv(first + 16, 0, -15384, 15384, "HEVC MVD add, PU 8");
+    expect_mv(first + 16, 1, -15384, 17384, "HEVC MVD add, PU 8");
     expect_mv(first + 17, 0, 32767, 32767, "AVC temporal scaling, PU 9");
     expect_mv(first + 17, 1, 32767, 32767, "AVC temporal scaling, PU 9");
     expect_mv(first + 18, 0, 32767, 0, "AVC MVD add, PU 9");
@@ -1256,58 +1257,58 @@
     expect_mv(first + 19, 1, 32767, -32768, "HEVC temporal scaling, PU 10");
     expect_mv(first + 20, 0, -1, 0, "HEVC MVD add, PU 10");
     expect_mv(first + 20, 1, -1, 0, "HEVC MVD add, PU 10");
-    expect_mv(first + 21, 0, -12928, -12928, "AVC temporal scaling, PU 11");
-    expect_mv(first + 21, 1, -512, -512, "AVC temporal scaling, PU 11");
-    expect_mv(first + 22, 0, -11928, -13928, "AVC MVD add, PU 11");
-    expect_mv(first + 22, 1, 488, 488, "AVC MVD add, PU 11");
-    expect_mv(first + 23, 0, 4096, -4096, "HEVC temporal scaling, PU 12");
-    expect_mv(first + 23, 1, -32768, 32767, "HEVC temporal scaling, PU 12");
-    expect_mv(first + 24, 0, -28673, 28673, "HEVC MVD add, PU 12");
-    expect_mv(first + 24, 1, -1, -2, "HEVC MVD add, PU 12");
+    expect_mv(first + 21, 0, -6464, -6464, "AVC temporal scaling, PU 11");
+    expect_mv(first + 21, 1, -256, -256, "AVC temporal scaling, PU 11");
+    expect_mv(first + 22, 0, -5464, -7464, "AVC MVD add, PU 11");
+    expect_mv(first + 22, 1, 744, 744, "AVC MVD add, PU 11");
+    expect_mv(first + 23, 0, 2048, -2048, "HEVC temporal scaling, PU 12");
+    expect_mv(first + 23, 1, -16384, 16384, "HEVC temporal scaling, PU 12");
+    expect_mv(first + 24, 0, -30721, 30721, "HEVC MVD add, PU 12");
+    expect_mv(first + 24, 1, 16383, -16385, "HEVC MVD add, PU 12");
     expect_mv(first + 25, 0, -32768, -32768, "AVC temporal scaling, PU 13");
-    expect_mv(first + 25, 1, 32767, 32767, "AVC temporal scaling, PU 13");
+    expect_mv(first + 25, 1, 32767, 32000, "AVC temporal scaling, PU 13");
     expect_mv(first + 26, 0, -32768, -32768, "AVC MVD add, PU 13");
-    expect_mv(first + 26, 1, -1, -1, "AVC MVD add, PU 13");
-    expect_mv(first + 27, 0, -10625, 10880, "AVC direct, PU 14");
-    expect_mv(first + 27, 1, 22911, -21889, "AVC direct, PU 14");
-    expect_mv(first + 28, 0, -32768, -32768, "AVC temporal scaling, PU 15");
+    expect_mv(first + 26, 1, -1, -768, "AVC MVD add, PU 13");
+    expect_mv(first + 27, 0, -5312, 5440, "AVC direct, PU 14");
+    expect_mv(first + 27, 1, -21312, 21823, "AVC direct, PU 14");
+    expect_mv(first + 28, 0, -25598, -25600, "AVC temporal scaling, PU 15");
     expect_mv(first + 28, 1, 0, 0, "AVC temporal scaling, PU 15");
-    expect_mv(first + 29, 0, -1, -32768, "AVC MVD add, PU 15");
+    expect_mv(first + 29, 0, 7169, -32768, "AVC MVD add, PU 15");
     expect_mv(first + 29, 1, 32767, 32767, "AVC MVD add, PU 15");
-    expect_mv(first + 30, 0, -32768, 32767, "HEVC temporal scaling, PU 16");
-    expect_mv(first + 30, 1, -32768, 32767, "HEVC temporal scaling, PU 16");
-    expect_mv(first + 31, 0, 0, -1, "HEVC MVD add, PU 16");
-    expect_mv(first + 31, 1, 0, -1, "HEVC MVD add, PU 16");
-    expect_mv(first + 32, 0, -32767, -32000, "AVC temporal scaling, PU 17");
+    expect_mv(first + 30, 0, -16384, 16384, "HEVC temporal scaling, PU 16");
+    expect_mv(first + 30, 1, -16384, 16384, "HEVC temporal scaling, PU 16");
+    expect_mv(first + 31, 0, 16384, -16384, "HEVC MVD add, PU 16");
+    expect_mv(first + 31, 1, 16384, -16384, "HEVC MVD add, PU 16");
+    expect_mv(first + 32, 0, -16384, -16000, "AVC temporal scaling, PU 17");
     expect_mv(first + 32, 1, -32768, -32768, "AVC temporal scaling, PU 17");
-    expect_mv(first + 33, 0, -31767, -32768, "AVC MVD add, PU 17");
+    expect_mv(first + 33, 0, -15384, -17000, "AVC MVD add, PU 17");
     expect_mv(first + 33, 1, -31768, -31768, "AVC MVD add, PU 17");
     expect_mv(first + 34, 0, -32768, 32767, "HEVC temporal scaling, PU 18");
     expect_mv(first + 34, 1, -32768, 32767, "HEVC temporal scaling, PU 18");
     expect_mv(first + 35, 0, -1, 0, "HEVC MVD add, PU 18");
     expect_mv(first + 35, 1, -1, -2, "HEVC MVD add, PU 18");
-    expect_mv(first + 36, 0, 32767, 32767, "AVC temporal scaling, PU 19");
-    expect_mv(first + 36, 1, -256, -256, "AVC temporal scaling, PU 19");
-    expect_mv(first + 37, 0, -1, -1, "AVC MVD add, PU 19");
+    expect_mv(first + 36, 0, 16511, 16512, "AVC temporal scaling, PU 19");
+    expect_mv(first + 36, 1, -128, -128, "AVC temporal scaling, PU 19");
+    expect_mv(first + 37, 0, -16257, -16256, "AVC MVD add, PU 19");
     expect_mv(first + 37, 1, -32768, -32768, "AVC MVD add, PU 19");
     expect_mv(first + 38, 0, 0, 0, "HEVC temporal scaling, PU 20");
-    expect_mv(first + 38, 1, 12800, -12800, "HEVC temporal scaling, PU 20");
+    expect_mv(first + 38, 1, 6400, -6400, "HEVC temporal scaling, PU 20");
     expect_mv(first + 39, 0, 1000, -1000, "HEVC MVD add, PU 20");
-    expect_mv(first + 39, 1, 13800, -11800, "HEVC MVD add, PU 20");
-    expect_mv(first + 40, 0, 32767, 32000, "AVC temporal scaling, PU 21");
-    expect_mv(first + 40, 1, -32767, -32000, "AVC temporal scaling, PU 21");
-    expect_mv(first + 41, 0, 32767, -767, "AVC MVD add, PU 21");
-    expect_mv(first + 41, 1, 0, 767, "AVC MVD add, PU 21");
-    expect_mv(first + 42, 0, -10625, 10880, "AVC direct, PU 22");
-    expect_mv(first + 42, 1, 22911, -21889, "AVC direct, PU 22");
-    expect_mv(first + 43, 0, -32767, -32768, "AVC temporal scaling, PU 23");
-    expect_mv(first + 43, 1, -8192, -8192, "AVC temporal scaling, PU 23");
-    expect_mv(first + 44, 0, -31767, -32768, "AVC MVD add, PU 23");
-    expect_mv(first + 44, 1, -7192, -7192, "AVC MVD add, PU 23");
-    expect_mv(first + 45, 0, -32768, 32767, "HEVC temporal scaling, PU 24");
-    expect_mv(first + 45, 1, -32768, 32767, "HEVC temporal scaling, PU 24");
-    expect_mv(first + 46, 0, -1, 0, "HEVC MVD add, PU 24");
-    expect_mv(first + 46, 1, -1, -2, "HEVC MVD add, PU 24");
+    expect_mv(first + 39, 1, 7400, -5400, "HEVC MVD add, PU 20");
+    expect_mv(first + 40, 0, 16384, 16000, "AVC temporal scaling, PU 21");
+    expect_mv(first + 40, 1, -16384, -16000, "AVC temporal scaling, PU 21");
+    expect_mv(first + 41, 0, 32767, -16767, "AVC MVD add, PU 21");
+    expect_mv(first + 41, 1, 16383, 16767, "AVC MVD add, PU 21");
+    expect_mv(first + 42, 0, -5312, 5440, "AVC direct, PU 22");
+    expect_mv(first + 42, 1, -21312, 21823, "AVC direct, PU 22");
+    expect_mv(first + 43, 0, -16383, -16384, "AVC temporal scaling, PU 23");
+    expect_mv(first + 43, 1, -4096, -4096, "AVC temporal scaling, PU 23");
+    expect_mv(first + 44, 0, -15383, -17384, "AVC MVD add, PU 23");
+    expect_mv(first + 44, 1, -3096, -3096, "AVC MVD add, PU 23");
+    expect_mv(first + 45, 0, -16384, 16384, "HEVC temporal scaling, PU 24");
+    expect_mv(first + 45, 1, -16384, 16384, "HEVC temporal scaling, PU 24");
+    expect_mv(first + 46, 0, 16383, -16383, "HEVC MVD add, PU 24");
+    expect_mv(first + 46, 1, 16383, -16385, "HEVC MVD add, PU 24");
     expect_mv(first + 47, 0, 32767, 32767, "AVC temporal scaling, PU 25");
     expect_mv(first + 47, 1, 32767, 32767, "AVC temporal scaling, PU 25");
     expect_mv(first + 48, 0, -1, -1, "AVC MVD add, PU 25");
@@ -1316,21 +1317,21 @@
     expect_mv(first + 49, 1, 32767, -32768, "HEVC temporal scaling, PU 26");
     expect_mv(first + 50, 0, -31769, 31768, "HEVC MVD add, PU 26");
     expect_mv(first + 50, 1, -31769, -31768, "HEVC MVD add, PU 26");
-    expect_mv(first + 51, 0, -32767, -32768, "AVC temporal scaling, PU 27");
-    expect_mv(first + 51, 1, -32767, -32768, "AVC temporal scaling, PU 27");
-    expect_mv(first + 52, 0, 0, -32768, "AVC MVD add, PU 27");
-    expect_mv(first + 52, 1, 0, -1, "AVC MVD add, PU 27");
-    expect_mv(first + 53, 0, 4096, -4096, "HEVC temporal scaling, PU 28");
-    expect_mv(first + 53, 1, -32768, 32767, "HEVC temporal scaling, PU 28");
-    expect_mv(first + 54, 0, -28672, 28672, "HEVC MVD add, PU 28");
-    expect_mv(first + 54, 1, 0, -1, "HEVC MVD add, PU 28");
+    expect_mv(first + 51, 0, -16383, -16384, "AVC temporal scaling, PU 27");
+    expect_mv(first + 51, 1, -16383, -16384, "AVC temporal scaling, PU 27");
+    expect_mv(first + 52, 0, 16384, -32768, "AVC MVD add, PU 27");
+    expect_mv(first + 52, 1, 16384, 16383, "AVC MVD add, PU 27");
+    expect_mv(first + 53, 0, 2048, -2048, "HEVC temporal scaling, PU 28");
+    expect_mv(first + 53, 1, -16384, 16384, "HEVC temporal scaling, PU 28");
+    expect_mv(first + 54, 0, -30720, 30720, "HEVC MVD add, PU 28");
+    expect_mv(first + 54, 1, 16384, -16384, "HEVC MVD add, PU 28");
     expect_mv(first + 55, 0, -32768, -32768, "AVC temporal scaling, PU 29");
-    expect_mv(first + 55, 1, 32767, 32767, "AVC temporal scaling, PU 29");
+    expect_mv(first + 55, 1, 32767, 32000, "AVC temporal scaling, PU 29");
     expect_mv(first + 56, 0, -31768, -32768, "AVC MVD add, PU 29");
     expect_mv(first + 56, 1, 32767, 32767, "AVC MVD add, PU 29");
-    expect_mv(first + 57, 0, -10625, 10880, "AVC direct, PU 30");
-    expect_mv(first + 57, 1, 22911, -21889, "AVC direct, PU 30");
-    expect_mv(first + 58, 0, -32768, -32768, "AVC temporal scaling, PU 31");
+    expect_mv(first + 57, 0, -5312, 5440, "AVC direct, PU 30");
+    expect_mv(first + 57, 1, -21312, 21823, "AVC direct, PU 30");
+    expect_mv(first + 58, 0, -25598, -25600, "AVC temporal scaling, PU 31");
     expect_mv(first + 58, 1, 0, 0, "AVC temporal scaling, PU 31");
     expect_mv(first + 59, 0, -32768, -32768, "AVC MVD add, PU 31");
     expect_mv(first + 59, 1, -32768, -32768, "AVC MVD add, PU 31");
@@ -1339,15 +1340,15 @@
     stop_core();
 
     // AVC direct whose scaled mv0 clips (L4): tb = 4 with td = 1 gives the factor 1023, with
-    // td = -1 the factor -1024, so each of mvCol = (20000, -20000) clips, one component up and
+    // td = -1 the factor -1024, so each of mvCol = (16384, -16384) clips, one component up and
     // one down, and mv1 = mv0 - mvCol is taken from the clipped mv0, modulo 2^16.
     case_begin("L4_avc_direct_clipped_mv0");
     cfg_dist[0] = 8'd4;
     configure();
     for (int e = 0; e < 256; e++)
       put_col_entry(32, e, '0);
-    put_col_entry(32, 0, make_lane(20000, -20000, 0, 0, 1'b1, 1'b0, 0, 0, 1));
-    put_col_entry(32, 1, make_lane(20000, -20000, 0, 0, 1'b1, 1'b0, 0, 0, -1));
+    put_col_entry(32, 0, make_lane(16384, -16384, 0, 0, 1'b1, 1'b0, 0, 0, 1));
+    put_col_entry(32, 1, make_lane(16384, -16384, 0, 0, 1'b1, 1'b0, 0, 0, -1));
     start_core(260);
     records.delete();
     records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b0), ctu_payload(0, 32, 0)));
@@ -1359,9 +1360,9 @@
     feed(records);
     wait_quiet();
     expect_mv(first, 0, 32767, -32768, "AVC direct mv0, td 1");
-    expect_mv(first, 1, 12767, -12768, "AVC direct mv1, td 1");
+    expect_mv(first, 1, 16383, -16384, "AVC direct mv1, td 1");
     expect_mv(first + 1, 0, -32768, 32767, "AVC direct mv0, td -1");
-    expect_mv(first + 1, 1, 12768, -12769, "AVC direct mv1, td -1");
+    expect_mv(first + 1, 1, 16384, -16385, "AVC direct mv1, td -1");
     check_status("after the clipped direct cases");
     case_end();
     stop_core();
@@ -2078,3 +2079,308 @@
     check_memory("the random program");
     case_end();
   endtask
+
+  // Probe results of one collocated lane against the bench's own reading of the check
+  task automatic check_col_lane(int index, lane_t unit, string what);
+    if (index >= env.received.size())
+      env.fail($sformatf("%s: result %0d was never received", what, index));
+    else if (env.received[index][78] !== col_kept(unit))
+      env.fail($sformatf("%s: result %0d has avail %b, the range check asks for %b (unit %h)", what, index,
+                         env.received[index][78], col_kept(unit), unit[79:0]));
+  endtask
+
+  // Reads that the model dropped since an earlier count, exactly or at least as many as wanted
+  task automatic expect_drops(int earlier, int wanted, string what, bit exact = 1'b1);
+    int seen = env.model.col_range_drops - earlier;
+    if (exact ? seen != wanted : seen < wanted)
+      env.fail($sformatf("%s: the model dropped %0d collocated reads, %s%0d wanted", what, seen,
+                         exact ? "" : "at least ", wanted));
+  endtask
+
+  function automatic int col_dropped(lane_t unit);
+    return unit[78] && !col_kept(unit);
+  endfunction
+
+  // Collocated range check: the gathered lanes in both halves, the programs' temporal candidates,
+  // and a workload with units outside the range mixed in
+  task automatic test_col_range();
+    tb_record_t records [$];
+    tb_program  probe = col_probe(200);
+    lane_t      units [$];
+    int         kinds [$];
+    string      labels [$];
+    lane_t      placed [2][64];
+    string      names [4] = '{"mv0_x", "mv0_y", "mv1_x", "mv1_y"};
+    int         edges [4] = '{16384, -16384, 16385, -16385};
+    int         outside [4] = '{16385, -16385, 32767, -32768};
+    int         per_half = 2*(64 + 49);
+    int         first;
+    int         drops;
+    int         wanted;
+    int         pus;
+    longint     cycles;
+    watchdog_cycles = 400000;
+    cfg_log2 = 5;
+    cfg_width = 128;
+    cfg_dist[0] = 8'd4;
+    cfg_dist[16] = 8'(-3);
+    power_up();
+    load_program(probe);
+    load_image();
+    configure();
+
+    // Probe units: each component at the four edges in a used list (kind 0), the same component
+    // outside the range in an unused list (kind 1), then a few others (kind 2)
+    for (int comp = 0; comp < 4; comp++)
+      for (int k = 0; k < 4; k++) begin
+        int mv [4] = '{120, -340, 560, -780};
+        mv[comp] = edges[k];
+        units.push_back(make_lane(mv[0], mv[1], mv[2], mv[3], comp < 2 || k % 2 == 1, comp >= 2 || k % 2 == 1,
+                                  k, 3 - k, 2 + k, -1 - k));
+        kinds.push_back(0);
+        labels.push_back($sformatf("%s = %0d in a used list", names[comp], edges[k]));
+      end
+    for (int comp = 0; comp < 4; comp++)
+      for (int k = 0; k < 4; k++) begin
+        int mv [4] = '{-120, 340, -560, 780};
+        mv[comp] = outside[k];
+        units.push_back(make_lane(mv[0], mv[1], mv[2], mv[3], comp >= 2, comp < 2, 3 - k, k, -2 - k, 1 + k));
+        kinds.push_back(1);
+        labels.push_back($sformatf("%s = %0d in an unused list", names[comp], outside[k]));
+      end
+    units.push_back(make_lane(32767, -32768, -32768, 32767, 1'b0, 1'b0));
+    labels.push_back("no list used, every component outside");
+    units.push_back(make_lane(16385, 0, 0, 0, 1'b1, 1'b0, 0, 0, 2, 0, 1'b1));
+    labels.push_back("long-term mv0_x = 16385");
+    units.push_back(make_lane(-16384, 16384, 16384, -16384, 1'b1, 1'b1, 1, 1, 1, 1));
+    labels.push_back("every component at an edge, both lists");
+    units.push_back(make_lane(16385, 16385, 0, 0, 1'b1, 1'b0, 0, 0, 0, 0, 1'b0, 1'b0, 1'b0));
+    labels.push_back("unavailable unit outside the range");
+    for (int k = 0; k < 4; k++)
+      kinds.push_back(2);
+
+    // Block 60 holds the units in order and block 61 in reverse, so that each half sees every
+    // unit at two different entries. Slot s is entry 32 (s div 8) + (s mod 8).
+    for (int s = 0; s < 64; s++) begin
+      placed[0][s] = s < units.size() ? units[s] : '0;
+      placed[1][63 - s] = s < units.size() ? units[s] : '0;
+    end
+    for (int block = 0; block < 2; block++)
+      for (int e = 0; e < 256; e++)
+        put_col_entry(60 + block, e, e % 32 < 8 && e / 32 < 8 ? placed[block][8*(e / 32) + e % 32] : '0);
+
+    case_begin("col_range_probe_both_halves");
+    start_core(200);
+    records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 60, 0)));
+    records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 61, 0)));
+    first = pending_results();
+    drops = env.model.col_range_drops;
+    for (int block = 0; block < 2; block++) begin
+      if (block == 1)
+        records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload()));
+      // 64 1x1 PUs read one unit as both COL_BR and COL_CTR, 49 2x2 PUs two units diagonally apart
+      for (int s = 0; s < 64; s++)
+        records.push_back(make_record(pu_header(4*(s % 8), 4*(s / 8), 0, 0), mvd_payload()));
+      for (int s = 0; s < 56; s++)
+        if (s % 8 < 7)
+          records.push_back(make_record(pu_header(4*(s % 8) + 2, 4*(s / 8) + 2, 1, 1), mvd_payload()));
+    end
+    feed(records);
+    wait_quiet(80000);
+    // Each PU gathers its two units twice
+    wanted = 0;
+    for (int block = 0; block < 2; block++)
+      for (int s = 0; s < 64; s++) begin
+        wanted += 4*col_dropped(placed[block][s]);
+        if (s < 56 && s % 8 < 7)
+          wanted += 2*(col_dropped(placed[block][s + 9]) + col_dropped(placed[block][s]));
+      end
+    expect_drops(drops, wanted, "probe");
+    check_status("after the probe");
+    case_end();
+
+    for (int kind = 0; kind < 3; kind++) begin
+      case_begin(kind == 0 ? "col_range_edges_used_lists" : kind == 1 ? "col_range_unused_lists_kept"
+                 : "col_range_other_units");
+      for (int block = 0; block < 2; block++) begin
+        int index = first + per_half*block;
+        for (int s = 0; s < 64; s++) begin
+          int slot = block == 0 ? s : 63 - s;
+          if (slot < units.size() && kinds[slot] == kind) begin
+            check_col_lane(index + 2*s, placed[block][s], {labels[slot], ", COL_BR"});
+            check_col_lane(index + 2*s + 1, placed[block][s], {labels[slot], ", COL_CTR"});
+          end
+        end
+      end
+      case_end();
+    end
+
+    case_begin("col_range_br_and_ctr_apart");
+    for (int block = 0; block < 2; block++) begin
+      int index = first + per_half*block + 128;
+      for (int s = 0; s < 56; s++)
+        if (s % 8 < 7) begin
+          check_col_lane(index, placed[block][s + 9], $sformatf("2x2 PU at slot %0d, COL_BR", s));
+          check_col_lane(index + 1, placed[block][s], $sformatf("2x2 PU at slot %0d, COL_CTR", s));
+          index += 2;
+        end
+    end
+    case_end();
+    stop_core();
+
+    // HEVC merge and AMVP: bottom-right unit at entry 66 and centre unit at entry 33 for an 8x8
+    // PU at (0, 0), centre unit at entry 129 for an 8x32 PU, whose bottom-right lies below the CTU
+    begin
+      lane_t br [6];
+      lane_t centre [6];
+      lane_t tall [6];
+      string what [6];
+      br[0] = make_lane(16385, 10, 0, 0, 1'b1, 1'b0, 0, 0, 2);
+      centre[0] = make_lane(-16384, 16384, 300, -300, 1'b1, 1'b1, 0, 0, 3, -2);
+      tall[0] = make_lane(16384, 77, 0, 0, 1'b1, 1'b0, 0, 0, -2);
+      what[0] = "COL_BR out of range on mv0_x, centre in range";
+      br[1] = make_lane(5, 5, 40, -16385, 1'b0, 1'b1, 0, 0, 0, -2);
+      centre[1] = make_lane(16384, -16384, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      tall[1] = make_lane(0, 0, -16384, 16384, 1'b0, 1'b1, 0, 0, 0, 3);
+      what[1] = "COL_BR out of range on mv1_y alone, centre at the edges";
+      br[2] = make_lane(-16384, 16384, 0, 0, 1'b1, 1'b0, 0, 0, 2);
+      centre[2] = make_lane(9, -16385, 0, 0, 1'b1, 1'b0, 0, 0, 2);
+      tall[2] = make_lane(9, 9, -16385, 0, 1'b1, 1'b1, 0, 0, 2, 2);
+      what[2] = "COL_BR in range, centre out of range";
+      br[3] = make_lane(30, 40, -16385, 50, 1'b1, 1'b1, 0, 0, 2, 2);
+      centre[3] = make_lane(-7, 16385, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      tall[3] = make_lane(0, 0, 0, 32767, 1'b0, 1'b1, 0, 0, 0, 1);
+      what[3] = "COL_BR and centre out of range";
+      br[4] = make_lane(11, -12, 32767, -32768, 1'b1, 1'b0, 0, 0, 3);
+      centre[4] = make_lane(16385, -16385, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      tall[4] = make_lane(-32768, 0, 13, 14, 1'b0, 1'b1, 0, 0, 0, -1);
+      what[4] = "COL_BR with its unused list outside, centre out of range";
+      br[5] = make_lane(16384, -16384, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      centre[5] = make_lane(1, 1, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      tall[5] = make_lane(-16384, 16384, 0, 0, 1'b1, 1'b0, 0, 0, 1);
+      what[5] = "edge values that the scaling moves outside the range";
+      start_ucode(int'(UC_HEVC));
+      for (int g = 0; g < 6; g++) begin
+        for (int e = 0; e < 256; e++)
+          put_col_entry(70 + g, e, e == 66 ? br[g] : e == 33 ? centre[g] : e == 129 ? tall[g] : '0);
+        case_begin($sformatf("col_range_hevc_%0d", g));
+        records.delete();
+        records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 70 + g, 0)));
+        records.push_back(make_record(ctu_header(0, 0, 1'b0, 1'b1), ctu_payload()));
+        // Merge index 0 and mvp 0 name the temporal candidate, as no spatial neighbour exists. Each
+        // PU starts a CTU of its own, because the PU before it at (0, 0) would be its CORNER.
+        records.push_back(make_record(pu_header(0, 0, 7, 7, 1'b1, 0), mvd_payload()));
+        records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
+        records.push_back(make_record(pu_header(0, 0, 7, 7, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b1, g == 5 ? 0 : 1, 2),
+                                      g == 5 ? mvd_payload() : mvd_payload(3, -3, 5, -5)));
+        records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
+        records.push_back(make_record(pu_header(0, 0, 7, 31, 1'b1, 0), mvd_payload()));
+        records.push_back(make_record(ctu_header(0, 0), ctu_payload()));
+        records.push_back(make_record(pu_header(0, 0, 7, 31, 1'b0, 0, 1'b0, 1'b0, 1'b1, 1'b1, g == 5 ? 0 : 2, 1),
+                                      g == 5 ? mvd_payload() : mvd_payload(-1, 1, 2, -2)));
+        first = pending_results();
+        drops = env.model.col_range_drops;
+        feed(records);
+        wait_quiet();
+        $display("%s: %0d collocated reads dropped", what[g], env.model.col_range_drops - drops);
+        expect_drops(drops, 2*(col_dropped(br[g]) + col_dropped(centre[g]) + col_dropped(tall[g])), what[g]);
+        if (g == 5)
+          for (int pu = 0; pu < 4; pu++)
+            if (first + pu < env.received.size() && result_mv(first + pu, 0, 0) >= -16384
+                && result_mv(first + pu, 0, 0) <= 16384)
+              env.fail($sformatf("%s: result %0d has mv0_x %0d, which the scaling did not move out", what[g],
+                                 first + pu, result_mv(first + pu, 0, 0)));
+        check_status(what[g]);
+        case_end();
+      end
+    end
+    stop_core();
+
+    // AVC temporal direct on the centre unit of 16x16 macroblocks, one CTU of 4 units each
+    case_begin("col_range_avc_temporal_direct");
+    cfg_log2 = 2;
+    cfg_width = 32;
+    configure();
+    begin
+      lane_t mb [8];
+      mb[0] = make_lane(16385, 3, 0, 0, 1'b1, 1'b0, 0, 0, 4);
+      mb[1] = make_lane(16384, -16384, 0, 0, 1'b1, 1'b0, 0, 0, 4);
+      mb[2] = make_lane(-3, -16385, 0, 0, 1'b1, 1'b0, 0, 0, 2);
+      mb[3] = make_lane(0, 0, 16385, 8, 1'b0, 1'b1, 0, 0, 0, 2);
+      mb[4] = make_lane(-16384, 100, 32767, -32768, 1'b1, 1'b0, 0, 0, -2);
+      mb[5] = make_lane(-16385, 0, 0, 0, 1'b1, 1'b0, 0, 0, 4, 0, 1'b0, 1'b0, 1'b0);
+      mb[6] = make_lane(200, -200, 0, -16385, 1'b1, 1'b1, 0, 0, 4, 4);
+      mb[7] = make_lane(16385, 16385, 0, 0, 1'b1, 1'b0, 0, 0, 4, 0, 1'b1);
+      for (int e = 0; e < 256; e++)
+        put_col_entry(80, e, e < 8 ? mb[e] : '0);
+      start_ucode(int'(UC_AVC_TEMPORAL));
+      records.delete();
+      records.push_back(make_record(ctu_header(0, 0, 1'b1), ctu_payload(0, 80, 0)));
+      records.push_back(make_record(ctu_header(0, 0, 1'b1, 1'b1), ctu_payload(0, 80, 0)));
+      for (int m = 0; m < 8; m++) begin
+        if (m > 0)
+          records.push_back(make_record(ctu_header(4*m, 0), ctu_payload()));
+        records.push_back(make_record(pu_header(0, 0, 3, 3, 1'b1), mvd_payload()));
+      end
+      first = pending_results();
+      drops = env.model.col_range_drops;
+      feed(records);
+      wait_quiet();
+      wanted = 0;
+      for (int m = 0; m < 8; m++)
+        wanted += col_dropped(mb[m]);
+      expect_drops(drops, wanted, "AVC temporal direct");
+      // A failing centre unit gives zero MVs on both lists, as an intra one does
+      for (int m = 0; m < 8; m++)
+        if (!col_kept(mb[m])) begin
+          expect_mv(first + m, 0, 0, 0, $sformatf("macroblock %0d, centre unit dropped", m));
+          expect_mv(first + m, 1, 0, 0, $sformatf("macroblock %0d, centre unit dropped", m));
+          if (first + m < env.received.size() && env.received[first + m][73:72] !== 2'b11)
+            env.fail($sformatf("macroblock %0d: a dropped centre unit does not give both lists", m));
+        end
+    end
+    check_status("after AVC temporal direct");
+    case_end();
+    stop_core();
+
+    // Sustained HEVC traffic over blocks with units outside the range mixed in
+    case_begin("col_range_mid_workload");
+    cfg_log2 = 4;
+    cfg_width = 64;
+    configure();
+    for (int b = 0; b < 12; b++)
+      fill_col_block_wild(b, 85, 30);
+    env.r_delay_min = 4;
+    env.r_delay_max = 12;
+    env.b_delay_min = 4;
+    env.b_delay_max = 12;
+    drops = env.model.col_range_drops;
+    start_ucode(int'(UC_HEVC));
+    records.delete();
+    hevc_rows(records, 0, 1, 0, 0, 1'b1, 50, 4);
+    feed(records);
+    wait_quiet();
+    records.delete();
+    env.first_beat_seen = 1'b0;
+    hevc_rows(records, 1, 2, 5, 3, 1'b1, 50, 4);
+    pus = 0;
+    foreach (records[i])
+      if (records[i].header[63:60] == 4'd1)
+        pus++;
+    feed(records);
+    wait_quiet(100000);
+    cycles = env.last_result_cycle - env.first_beat_cycle + 1;
+    $display("%0d PUs in %0d cycles with units outside the range, %0.2f cycles per PU", pus, cycles,
+             real'(cycles) / real'(pus));
+    records.delete();
+    records.push_back(make_record(ctu_header(0, 3, 1'b0, 1'b0, 1'b1), ctu_payload(0, 0, 11)));
+    records.push_back(end_record());
+    feed(records);
+    wait_quiet();
+    expect_drops(drops, 50, "mid-workload", 1'b0);
+    check_status("after the workload");
+    check_memory("the workload with units outside the range");
+    case_end();
+    stop_core();
+    check_status("after stopping");
+  endtask
