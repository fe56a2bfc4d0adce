# ============================================================================
# queue_episode.patch  sector queue episode under the folded bank map
# ============================================================================

--- a/tb/longan_rru_tb.sv
+++ b/tb/longan_rru_tb.sv
@@ -1876,21 +1876,27 @@
 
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
@@ -1900,18 +1906,20 @@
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
 
@@ -1923,7 +1931,7 @@
     wait_link_idle(200);
     tick(20);
 
-    // The head's first half, then the burst: banks 0 0, 0, 2, 3 3, 2 1, 1 1, 1 1
+    // The head's first half, then the burst: banks 0 0, 0, 1, 3 3, 1 2, 1 1, 1 1
     start      = cycle + 4;
     head_first = make_sector(s, 1, 1'b0, 2'd0);
     push_flit(sector_flit(head_first, 1'b1, head_first, 1'b0), start);
@@ -1943,6 +1951,7 @@
     for (int k = 0; k < 12; k += 2) begin
       push_pair(make_sector(s, burst[k], 1'b0, 2'd0), make_sector(s, burst[k + 1], 1'b0, 2'd0));
     end
+    push_single(make_sector(s, stream0[4], 1'b1, 2'd0));
     if (near) begin
       push_single(make_sector(s, burst[5], 1'b1, 2'd0));
     end
@@ -1958,11 +1967,11 @@
   // positions behind it are for bank 0 too, and those between are for banks
   // 2 and 3 and leave at once.
   //
-  // The held sector is the second half of line 20. The others for bank 0 are
-  // of unallocated line 28, which holds the bits of line 20, so two sectors
-  // taken as one lose that half and line 20 is never sent.
+  // The held sector is the second half of line 1. The others for bank 0 are
+  // of unallocated line 17, which holds the bits of line 1, so two sectors
+  // taken as one lose that half and line 1 is never sent.
   task automatic hold_pass(int s, int turn, int distance);
-    int      heads [4] = '{4, 8, 12, 16};
+    int      heads [4] = '{5, 10, 15, 20};
     int      filler;
     longint  start;
     sector_t fill [8];
@@ -1974,7 +1983,7 @@
     foreach (heads[k]) begin
       push_alloc(s, heads[k], k, 0, 1'b0, 0);
     end
-    push_alloc(s, 20, 0, 0, 1'b0, 0);
+    push_alloc(s, 1, 0, 0, 1'b0, 0);
     wait_link_idle(200);
 
     // Four beats fill the output buffer, then the heads' first halves
@@ -1996,12 +2005,12 @@
 
     // The queue filled from position turn. The bus is released two cycles
     // after the first flit, which puts the four reads on the held sector.
-    fill[0] = make_sector(s, 20, 1'b1, 2'd0);
+    fill[0] = make_sector(s, 1, 1'b1, 2'd0);
     for (int k = 1; k < 8; k++) begin
       if (k < distance) begin
-        fill[k] = make_sector(s, 122 + k % 2, 1'b0, 2'd0);
+        fill[k] = make_sector(s, 120 + k % 2, 1'b0, 2'd0);
       end else begin
-        fill[k] = make_sector(s, 28, 1'b0, 2'd0);
+        fill[k] = make_sector(s, 17, 1'b0, 2'd0);
       end
     end
     start = cycle + 2;
@@ -2015,10 +2024,10 @@
     wait_link_idle(200);
     tick(20);
 
-    // Second halves of the heads, first half of line 20
+    // Second halves of the heads, first half of line 1
     push_pair(make_sector(s, heads[0], 1'b1, 2'd0), make_sector(s, heads[1], 1'b1, 2'd0));
     push_pair(make_sector(s, heads[2], 1'b1, 2'd0), make_sector(s, heads[3], 1'b1, 2'd0));
-    push_single(make_sector(s, 20, 1'b0, 2'd0));
+    push_single(make_sector(s, 1, 1'b0, 2'd0));
     drain(500);
   endtask
 
@@ -2091,9 +2100,10 @@
       queue_pass(s, 3, 1'b1);
     end
 
-    // Sectors held at the wrap, in every slice, for the age bits of
-    // positions 2 before 1, 3 before 1 and 0 before 4, which no other
-    // episode uses. All 56 pairs would take about 6,000 cycles a slice.
+    // Sectors held at the wrap, in every slice. The three pairs of
+    // positions are those whose age bits no other episode reaches: 2
+    // before 1, 3 before 1 and 0 before 4. All 56 pairs would take about
+    // 6,000 cycles a slice.
     for (int s = 0; s < 8; s++) begin
       hold_pass(s, 2, 7);
       hold_pass(s, 3, 6);
