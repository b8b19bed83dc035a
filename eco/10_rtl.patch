Collocated range check in the collocated store

A collocated unit whose used MV components lie outside -16384 to 16384 reads
as unavailable. The check sits on each half's read data between the capture
registers of the SRAM wrappers (u_col_mv0, u_col_mode0, u_col_mv1, u_col_mode1)
and everything that they feed. It clears bit 78 (avail) and adds no register.

Registers whose next state changes:
- u_col rd_hold_data[78], the collocated hold register's avail bit (COL_BR);
- the gather's lane registers (u_gather, every bit of a lane whose source is
  COL_BR or COL_CTR, since the crossbar takes a collocated unit only with its
  avail bit set).
No other register's next state changes. The capture registers keep their
function, and so does every register that reads the lane registers.

The gather gains two assertions and no logic: every issue writes its lanes
back exactly four cycles later, into the register and quad that it named.

diff -ru a/rtl/mvp_col_store.sv b/rtl/mvp_col_store.sv
--- a/rtl/mvp_col_store.sv	2026-12-21 00:26:25.786864650 +0000
+++ b/rtl/mvp_col_store.sv	2026-12-21 00:26:25.798550448 +0000
@@ -1,7 +1,9 @@
 // Collocated store: two halves of 256 units, one in use by the gather and one filled from memory.
 // A gather reads the bottom-right entry and then the centre entry of its half in consecutive
 // cycles. The first result moves into the hold register when the second is captured, so both
-// sit in registers next to the macros when the gather's last stage picks them.
+// sit in registers next to the macros when the gather's last stage picks them. A unit whose
+// used MVs leave -16384 to 16384 reads as unavailable: its avail bit is cleared between the
+// capture registers and everything that they feed, so no register is added.
 module mvp_col_store (
     input  logic              clk,
     input  logic              scan_en,
@@ -20,6 +22,7 @@
     input  logic [95:0]       fill_data
 );
 
+    logic [1:0][95:0] capture_data;
     logic [1:0]       read_sel;
     logic [1:0]       write_sel;
     logic             read_q;
@@ -43,7 +46,7 @@
                 .we      (write_sel[half]),
                 .addr    (addr),
                 .wdata   (fill_data[63:0]),
-                .rdata   (rd_data[half][63:0])
+                .rdata   (capture_data[half][63:0])
             );
 
             mvp_sram_256x32 u_col_mode0 (
@@ -53,7 +56,7 @@
                 .we      (write_sel[half]),
                 .addr    (addr),
                 .wdata   (fill_data[95:64]),
-                .rdata   (rd_data[half][95:64])
+                .rdata   (capture_data[half][95:64])
             );
         end else begin : g_half1
             mvp_sram_256x64 u_col_mv1 (
@@ -63,7 +66,7 @@
                 .we      (write_sel[half]),
                 .addr    (addr),
                 .wdata   (fill_data[63:0]),
-                .rdata   (rd_data[half][63:0])
+                .rdata   (capture_data[half][63:0])
             );
 
             mvp_sram_256x32 u_col_mode1 (
@@ -73,11 +76,32 @@
                 .we      (write_sel[half]),
                 .addr    (addr),
                 .wdata   (fill_data[95:64]),
-                .rdata   (rd_data[half][95:64])
+                .rdata   (capture_data[half][95:64])
             );
         end
     end
 
+    // range check
+    for (genvar half = 0; half < 2; half++) begin : g_check
+        logic [3:0] outside;
+        logic       list0_bad;
+        logic       list1_bad;
+
+        for (genvar part = 0; part < 4; part++) begin : g_part
+            logic [15:0] value;
+
+            assign value = capture_data[half][16 * part +: 16];
+            assign outside[part] = (value[15] ^ value[14]) & (value[15] | (|value[13:0]));
+        end
+
+        assign list0_bad = capture_data[half][72] & (outside[0] | outside[1]);
+        assign list1_bad = capture_data[half][73] & (outside[2] | outside[3]);
+
+        assign rd_data[half] = {capture_data[half][95:79],
+                                capture_data[half][78] & ~(list0_bad | list1_bad),
+                                capture_data[half][77:0]};
+    end
+
     // hold register
     always_ff @(posedge clk) begin
         read_q <= rd_ce;
diff -ru a/rtl/mvp_gather.sv b/rtl/mvp_gather.sv
--- a/rtl/mvp_gather.sv	2026-12-21 00:26:25.786934484 +0000
+++ b/rtl/mvp_gather.sv	2026-12-21 00:26:58.898525230 +0000
@@ -289,4 +289,11 @@
         assign wb_data[index] = lane[index % 4];
     end
 
+    // The collocated range check must not add a stage: every issue writes its lanes back
+    // exactly four cycles later, into the register and quad that it named.
+    a_four_cycles: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (wb_valid === 1'b1) == $past(issue === 1'b1, 4));
+    a_write_target: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        wb_valid === 1'b1 |-> wb_vd == $past(vd, 4) && wb_lanes == LANES'(4'hf) << (4 * $past(quad, 4)));
+
 endmodule
