Same-CU partner rules of HEVC, resolved in the gather's issue registers

Position codes 28 (A1P), 29 (B1M) and 30 (B1P) were reserved. The gather now
resolves them as its issue registers take the word, from the record fields
that those registers already copy: A1P becomes A (code 3) when x AND h_m1 is
not zero, the second PU of a vertical split, and A1 (code 2) otherwise; B1M
becomes none (code 0) and B1P becomes B (code 6) when y AND w_m1 is not zero,
the second PU of a horizontal split, and both become B1 (code 5) otherwise. The
address stage sees only the base codes and is not changed.

Registers whose next state changes: u_gather issue_code, for words that name
code 28, 29 or 30. No other register's next state changes, no port changes and
no register is added.

diff -ruN a/rtl/mvp_gather.sv b/rtl/mvp_gather.sv
--- a/rtl/mvp_gather.sv	2026-12-21 09:05:57.338181954 +0000
+++ b/rtl/mvp_gather.sv	2026-12-21 09:05:57.539199421 +0000
@@ -55,8 +55,16 @@
     output mvp_pkg::lane_t [LANES-1:0]      wb_data
 );
 
+    localparam logic [4:0] CODE_NONE = 5'd0;
+    localparam logic [4:0] CODE_A1 = 5'd2;
+    localparam logic [4:0] CODE_A = 5'd3;
+    localparam logic [4:0] CODE_B1 = 5'd5;
+    localparam logic [4:0] CODE_B = 5'd6;
     localparam logic [4:0] CODE_COL_BR = 5'd8;
     localparam logic [4:0] CODE_COL_CTR = 5'd9;
+    localparam logic [4:0] CODE_A1P = 5'd28;
+    localparam logic [4:0] CODE_B1M = 5'd29;
+    localparam logic [4:0] CODE_B1P = 5'd30;
 
     // ---------------------------------------------------------------------------------------
     // issue registers
@@ -108,6 +116,30 @@
         end
     end
 
+    // Same-CU partner rules of HEVC. A CU is aligned to its size, so a PU is the second of a
+    // vertical split exactly when x AND h_m1 is not zero, and the second of a horizontal split
+    // when y AND w_m1 is not zero. A1P reads the first PU's unit at (x-1, y) for the former and
+    // is A1 otherwise; B1M is none for the latter and B1P reads the first PU's unit at (x, y-1),
+    // and both are B1 otherwise. The codes are resolved as the issue registers take them, so the
+    // address stage sees only the base codes.
+    logic            vertical_second;
+    logic            horizontal_second;
+    logic [3:0][4:0] resolved_code;
+
+    assign vertical_second = |(rec.x & rec.h_m1);
+    assign horizontal_second = |(rec.y & rec.w_m1);
+
+    always_comb begin
+        for (int lane = 0; lane < 4; lane++) begin
+            case (codes[5 * lane +: 5])
+                CODE_A1P: resolved_code[lane] = vertical_second ? CODE_A : CODE_A1;
+                CODE_B1M: resolved_code[lane] = horizontal_second ? CODE_NONE : CODE_B1;
+                CODE_B1P: resolved_code[lane] = horizontal_second ? CODE_B : CODE_B1;
+                default: resolved_code[lane] = codes[5 * lane +: 5];
+            endcase
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             issue_valid <= 1'b0;
@@ -122,7 +154,7 @@
         if (prepare) begin
             issue_vd <= vd;
             issue_quad <= quad;
-            issue_code <= codes;
+            issue_code <= resolved_code;
             issue_half <= col_half;
             issue_x <= rec.x;
             issue_y <= rec.y;
