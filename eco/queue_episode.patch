# ============================================================================
# queue_episode.patch  sector queue episode under the folded bank map
# ============================================================================

--- a/tb/longan_rru_tb.sv
+++ b/tb/longan_rru_tb.sv
@@ -1983,21 +1983,27 @@
 
   // Three sectors become ready together for three banks, the two oldest in
   // positions 6 and 7 of the queue and the third in position 3, younger
-  // after the wrap, each position moved on by turn. Stream 0 holds lines in
-  // banks 0, 0, 2 and 3 behind a head line whose first half comes last, so
-  // the beat reads of those banks start a fixed time after that half. The
-  // burst carries only the second halves of other lines, which ask for no
-  // beat, and its last two flits wait for slice credits, so a sector that
-  // leaves a cycle late moves their issue. Lines are numbered by bank
-  // (line[1:0]).
+  // after the wrap, each position moved on by turn. Stream 0 holds four lines
+  // behind a head line whose first half comes last, so the beat reads start a
+  // fixed time after that half. The burst carries only the second halves of
+  // other lines, which ask for no beat, and its last two flits wait for slice
+  // credits, so a sector that leaves a cycle late moves their issue.
   //
-  // With near set, the flit for bank 3 carries line 7 alone and line 11
-  // comes last, so the third sector enters position 2 and the second pick
-  // must order it behind position 7 across a gap of three.
+  // The two halves of a line lie in banks that differ in bit 0, so one line
+  // never reads a bank twice in a row. Every line of stream 0 reads its half 0
+  // first, and the last one holds only that half, so the reads end with
+  // banks 1 0, 0 1, 1 and stop. The three sectors for bank 0 and the one for
+  // bank 1 are held by these reads and by each other until the cycle in which
+  // the sector for bank 2 enters position 3. Burst lines are chosen by the
+  // bank of their second half, and stream 0 lines by that of their first.
+  //
+  // With near set, the flit for bank 3 carries line 7 alone and line 8 comes
+  // last, so the third sector enters position 2 and the second pick must
+  // order it behind position 7 across a gap of three.
   task automatic queue_pass(int s, int turn, bit near);
-    int      stream0 [5] = '{1, 4, 8, 2, 3};
-    int      burst [12]  = '{12, 16, 20, 6, 7, 11, 10, 5, 9, 13, 17, 21};
-    int      at [7]      = '{5, 7, 8, 9, 10, 11, 12};
+    int      stream0 [5] = '{1, 2, 4, 5, 11};
+    int      burst [12]  = '{14, 16, 21, 10, 7, 8, 15, 3, 17, 20, 27, 30};
+    int      at [7]      = '{7, 8, 9, 10, 11, 12, 13};
     int      used;
     int      filler;
     longint  start;
@@ -2007,18 +2013,20 @@
     idle_flit_percent = 0;
     ready_mode[s]     = 0;
     for (int k = 0; k < 5; k++) begin
-      push_alloc(s, stream0[k], 0, (k == 0) ? 0 : random32(), 1'b0, 0);
+      push_alloc(s, stream0[k], 0, (k == 0) ? 0 : random32() % 2, 1'b0, 0);
     end
     foreach (burst[k]) begin
       push_alloc(s, burst[k], 1 + k % 3, 0, 1'b0, 0);
     end
     wait_link_idle(200);
 
-    // Stream 0 complete but for the first half of its head
+    // Stream 0 complete but for the first half of its head and the second
+    // half of its last line
     push_single(make_sector(s, 1, 1'b1, 2'd0));
-    for (int k = 1; k < 5; k++) begin
+    for (int k = 1; k < 4; k++) begin
       push_pair(make_sector(s, stream0[k], 1'b0, 2'd0), make_sector(s, stream0[k], 1'b1, 2'd0));
     end
+    push_single(make_sector(s, stream0[4], 1'b0, 2'd0));
     wait_link_idle(200);
     tick(20);
 
@@ -2030,7 +2038,7 @@
     wait_link_idle(200);
     tick(20);
 
-    // The head's first half, then the burst: banks 0 0, 0, 2, 3 3, 2 1, 1 1, 1 1
+    // The head's first half, then the burst: banks 0 0, 0, 1, 3 3, 1 2, 1 1, 1 1
     start      = cycle + 4;
     head_first = make_sector(s, 1, 1'b0, 2'd0);
     push_flit(sector_flit(head_first, 1'b1, head_first, 1'b0), start);
@@ -2050,6 +2058,7 @@
     for (int k = 0; k < 12; k += 2) begin
       push_pair(make_sector(s, burst[k], 1'b0, 2'd0), make_sector(s, burst[k + 1], 1'b0, 2'd0));
     end
+    push_single(make_sector(s, stream0[4], 1'b1, 2'd0));
     if (near) begin
       push_single(make_sector(s, burst[5], 1'b1, 2'd0));
     end
