# ============================================================================
# slice_stall.patch  bench stall of one slice under the folded bank map
# ============================================================================

--- a/tb/longan_rru_tb.sv
+++ b/tb/longan_rru_tb.sv
@@ -1206,23 +1206,45 @@
   // Stall of one slice
   // ==========================================================================
 
-  // Bank 0 of slice 1 is read every cycle while sectors for the same bank
-  // wait, so the queue, the slice credits and then the link credits run
-  // out. Reads have priority over writes, which holds the stall for about
-  // 40 cycles.
+  // Bank of a sector under the folded bank map
+  function automatic int sector_bank(int l, bit h);
+    bit [6:0] x;
+    x = l;
+    return int'(x[1:0] ^ x[3:2] ^ x[5:4] ^ {x[6], h});
+  endfunction
+
+  // The two halves of a line lie in different banks, so the release reads
+  // bank 0 for at most two beats of a stream in a row. Lines with halves in
+  // banks 0 and 1 are held on all four streams, each stream's first beats
+  // alternating between bank 1 and bank 0, so that round-robin reads bank 0
+  // for eight cycles out of sixteen while sectors for bank 0 wait. Reads have
+  // priority over writes, so the queue, the slice credits and then the link
+  // credits run out in each of those windows.
   task automatic stall_slice(bit send_idle, bit send_without_credit);
     sector_t   held [$];
     sector_t   late [$];
+    sector_t   later [$];
     sector_t   lost;
+    int        pool [2][$];
     int        waited;
     int        s;
+    int        l;
+    int        low;
 
     s = 1;
     ready_mode[s] = 2;
+    for (l = 0; l < SLICE_LINES; l++) begin
+      if (sector_bank(l, 1'b0) < 2) begin
+        pool[sector_bank(l, 1'b0)].push_back(l);
+      end
+    end
+
+    // Half 0 goes first whatever CRIT_FIRST holds, since crit[1] is 0.
     for (int k = 0; k < 24; k++) begin
-      push_alloc(s, 4 * k, 0, random32(), 1'b0, 0);
-      held.push_back(make_sector(s, 4 * k, 1'b0, 2'd0));
-      held.push_back(make_sector(s, 4 * k, 1'b1, 2'd0));
+      l = pool[((k / 4) % 2 == 0) ? 1 : 0].pop_front();
+      push_alloc(s, l, k % 4, random_below(2), 1'b0, 0);
+      held.push_back(make_sector(s, l, 1'b0, 2'd0));
+      held.push_back(make_sector(s, l, 1'b1, 2'd0));
     end
     while (held.size() != 0) begin
       push_pair(held.pop_front(), held.pop_front());
@@ -1230,13 +1252,19 @@
     wait_link_idle(400);
     tick(30);
 
-    for (int k = 24; k < 32; k++) begin
-      push_alloc(s, 4 * k, 1, random32(), 1'b0, 0);
-      late.push_back(make_sector(s, 4 * k, 1'b0, 2'd0));
-      late.push_back(make_sector(s, 4 * k, 1'b1, 2'd0));
+    // Bank 0 halves of sixteen more lines go first, their other halves after
+    for (int k = 0; k < 16; k++) begin
+      l   = pool[k % 2].pop_front();
+      low = k % 2;
+      push_alloc(s, l, k % 4, random32(), 1'b0, 0);
+      late.push_back(make_sector(s, l, low[0], 2'd0));
+      later.push_back(make_sector(s, l, !low[0], 2'd0));
     end
     push_alloc(3, 5, 2, 1, 1'b0, 0);
-    tick(6);
+    while (alloc_queue.size() != 0) begin
+      tick(1);
+    end
+    tick(2);
 
     ready_mode[s] = 0;
     while (late.size() != 0) begin
@@ -1253,11 +1281,7 @@
       end
     end
 
-    if (send_idle) begin
-      for (int i = 0; i < 3; i++) begin
-        push_flit(junk_flit(4'd0), 0);
-      end
-    end
+    // Flits without credit go first, since a stall here lasts a few cycles
     if (send_without_credit) begin
       lost = make_sector(3, 5, 1'b0, 2'd0);
       push_flit(sector_flit(lost, 1'b1, lost, 1'b0), 0);
@@ -1265,6 +1289,11 @@
       push_flit(junk_flit(4'd9), 0);
       flit_queue[flit_queue.size() - 1].no_credit = 1'b1;
     end
+    if (send_idle) begin
+      for (int i = 0; i < 3; i++) begin
+        push_flit(junk_flit(4'd0), 0);
+      end
+    end
     tick(8);
     if (send_idle) begin
       for (int i = 0; i < 4; i++) begin
@@ -1272,6 +1301,9 @@
       end
     end
 
+    while (later.size() != 0) begin
+      push_pair(later.pop_front(), later.pop_front());
+    end
     push_pair(make_sector(3, 5, 1'b0, 2'd0), make_sector(3, 5, 1'b1, 2'd0));
     drain(2000);
     if (send_without_credit && sent_without_credit == 0) begin
