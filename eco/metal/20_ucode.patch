Programs for the partner rules

The assembler knows positions A1P (28), B1M (29) and B1P (30). HEVC's dispatch
gathers B1M in place of B1, so merge drops B1 of the second PU of a horizontal
split, and its AMVP gathers A1P and B1P in place of A1 and B1. AV1 gathers A1P
in place of A1. The AVC programs are unchanged. mvp_programs.hex and
mvp_programs.svh are written by the assembler from the patched sources (make
ucode in the copy).

diff -ruN a/ucode/av1.mvs b/ucode/av1.mvs
--- a/ucode/av1.mvs	2026-12-21 09:05:57.334037253 +0000
+++ b/ucode/av1.mvs	2026-12-21 09:05:57.355821341 +0000
@@ -6,13 +6,13 @@
 ; dispatch
 av_recv: CLEAR V3 | RECV
         BRANCH clear pu -> av_other
-        GATHER V1 q0 B A A1 | BRANCH clear intra -> av_stack
+        GATHER V1 q0 B A A1P | BRANCH clear intra -> av_stack
 
 ; intra PU
 av_intra: STORE V3
         CLEAR V3 | RECV
         BRANCH clear pu -> av_other
-        GATHER V1 q0 B A A1 | BRANCH clear intra -> av_stack
+        GATHER V1 q0 B A A1P | BRANCH clear intra -> av_stack
         JUMP av_intra
 
 ; stack
@@ -20,7 +20,8 @@
 ; V1 takes the nearest candidates (B and B1 at the ends of the above row, A and
 ; A1 at the ends of the left column, B0 at the top right) and V2 the outer ones
 ; (CORNER, rows -3 and -5). Each part is pruned and sorted on its own before V2
-; is appended, so that a nearest candidate always ranks above an outer one.
+; is appended, so that a nearest candidate always ranks above an outer one. A1P
+; gives the later blocks of a vertical partition the block to their left.
 ; B goes to another gather than B1 and B0, because wide blocks put them in one
 ; bank, and the two scratch rows to different gathers, since scratch gives each
 ; gather one read.
@@ -44,7 +45,7 @@
         SEND V1 | STORE V1
         CLEAR V3 | RECV
         BRANCH clear pu -> av_other
-        GATHER V1 q0 B A A1 | BRANCH clear intra -> av_stack
+        GATHER V1 q0 B A A1P | BRANCH clear intra -> av_stack
         JUMP av_intra
 
 ; NEWMV
@@ -55,7 +56,7 @@
         SEND V1 | STORE V1
         CLEAR V3 | RECV
         BRANCH clear pu -> av_other
-        GATHER V1 q0 B A A1 | BRANCH clear intra -> av_stack
+        GATHER V1 q0 B A A1P | BRANCH clear intra -> av_stack
         JUMP av_intra
 
 ; CTU and End records
diff -ruN a/ucode/hevc.mvs b/ucode/hevc.mvs
--- a/ucode/hevc.mvs	2026-12-21 09:05:57.334348978 +0000
+++ b/ucode/hevc.mvs	2026-12-21 09:05:57.540090155 +0000
@@ -9,11 +9,13 @@
 ; dispatch
 h_recv: CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
         JUMP h_amvp
 
 ; merge list
 ;
+; B1M drops B1 for the second PU of a horizontal split, and A1 of the second PU of
+; a vertical split already reads as unavailable, as merge wants.
 ; V3 gets the bottom-right block in lane 0 and the centre in lane 1. When the
 ; bottom-right one is there, SELECT keeps it alone, else the centre is left.
 h_merge: GATHER V3 q0 COL_BR COL_CTR
@@ -27,17 +29,18 @@
         SEND V0 | STORE V0
         CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
 
 ; AMVP
 ;
-; A is the first available of A0 and A1, and B of B0, B1 and B2. Each group is
+; A is the first available of A0 and A1, and B of B0, B1 and B2. A1P and B1P
+; give the second PU of a split its partner's A1 or B1. Each group is
 ; gathered into q1 of a cleared register and sorted from lane 3, which moves
 ; its first available lane into lane 3. The next gather of q1 drops the rest.
 ; Spatial lanes all weigh 2, so the sort keeps their order.
 h_amvp: BRANCH set intra -> h_intra
-        GATHER V2 q1 A0 A1
-        GATHER V0 q1 B0 B1 CORNER
+        GATHER V2 q1 A0 A1P
+        GATHER V0 q1 B0 B1P CORNER
         GATHER V3 q0 COL_BR COL_CTR | SORT V2 V2 3 5
         GATHER V2 q1 | SORT V0 V0 3 6
         GATHER V0 q1 | SCALE V3 V3 temporal L01 rec hevc | BRANCH unavail V3 0 -> h_amvp_center
@@ -57,14 +60,14 @@
         SEND V1 | STORE V1
         CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
         JUMP h_amvp
 
 ; intra PU
 h_intra: STORE V2
         CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
         JUMP h_amvp
 
 ; no bottom-right block, so the centre is used
@@ -75,7 +78,7 @@
         SEND V0 | STORE V0
         CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
         JUMP h_amvp
 
 h_amvp_center: CONCAT V1 V2 V0
@@ -90,7 +93,7 @@
         SEND V0 | STORE V0
         CLEAR V2 | RECV
         BRANCH clear pu -> h_other
-        GATHER V1 q0 A1 B1 B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
+        GATHER V1 q0 A1 B1M B0 A0 | CLEAR V0 | BRANCH set merge -> h_merge
         JUMP h_amvp
 
 ; CTU and End records
diff -ruN a/ucode/mvp_programs.hex b/ucode/mvp_programs.hex
--- a/ucode/mvp_programs.hex	2026-12-21 09:05:57.334500296 +0000
+++ b/ucode/mvp_programs.hex	2026-12-21 09:05:57.573181593 +0000
@@ -2,7 +2,7 @@
 00000000000000004e0000004000028d
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 00000000000000000000000010880000
 0e000128000000000000000000000000
 0a800007000000000000000000000000
@@ -15,10 +15,10 @@
 10000000000000003800000000000000
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 000000000000000000000000212c000b
-0c800041000000000000000000000000
-08801ca4000000000000000000000000
+0c800381000000000000000000000000
+08801fc4000000000000000000000000
 0e000128000000001500005300000000
 0c800000000000001000006300000000
 088000000f80001d00000000219fc000
@@ -34,12 +34,12 @@
 10800000000000003880000000000000
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 00000000000000000000000010880000
 11000000000000000000000000000000
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 00000000000000000000000010880000
 00000000000000000a80000000000000
 00000000000000002ce0000021b24005
@@ -48,7 +48,7 @@
 10000000000000003800000000000000
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 00000000000000000000000010880000
 00000000000000002b00000000000000
 000000000c8000140000000000000000
@@ -60,7 +60,7 @@
 10000000000000003800000000000000
 00000000000000004c00000030000000
 00000000000000000000000021fd0000
-0a0090a20000000048000000202c0003
+0a0093a20000000048000000202c0003
 00000000000000000000000010880000
 000000000000000000000000220d0008
 30000000000000000000000000000000
@@ -151,11 +151,11 @@
 0000000000000000000000004fffffff
 00000000000000004e00000030000000
 00000000000000000000000025dd0000
-0a000866000000000000000024f5000b
+0a007066000000000000000024f5000b
 11800000000000000000000000000000
 00000000000000004e00000030000000
 00000000000000000000000025dd0000
-0a000866000000000000000024f5000b
+0a007066000000000000000024f5000b
 00000000000000000000000014c80000
 0c000347000000000000000000000000
 0a800085000000000000000000000000
@@ -175,7 +175,7 @@
 10800000000000003880000000000000
 00000000000000004e00000030000000
 00000000000000000000000025dd0000
-0a000866000000000000000024f5000b
+0a007066000000000000000024f5000b
 00000000000000000000000014c80000
 00000000000000002680000000000000
 00000000000000002100000000000000
@@ -184,7 +184,7 @@
 10800000000000003880000000000000
 00000000000000004e00000030000000
 00000000000000000000000025dd0000
-0a000866000000000000000024f5000b
+0a007066000000000000000024f5000b
 00000000000000000000000014c80000
 00000000000000000000000025ed0008
 30000000000000000000000000000000
diff -ruN a/ucode/mvpasm.tcl b/ucode/mvpasm.tcl
--- a/ucode/mvpasm.tcl	2026-12-21 09:05:57.334777244 +0000
+++ b/ucode/mvpasm.tcl	2026-12-21 09:05:57.539675337 +0000
@@ -16,7 +16,7 @@
 
 array set positions {
     - 0 none 0 A0 1 A1 2 A 3 B0 4 B1 5 B 6 CORNER 7 COL_BR 8 COL_CTR 9
-    OUTER3 26 OUTER5 27 ZERO 31
+    OUTER3 26 OUTER5 27 A1P 28 B1M 29 B1P 30 ZERO 31
 }
 for {set k 0} {$k < 8} {incr k} {
     set positions(ABOVE_$k) [expr {10 + $k}]
