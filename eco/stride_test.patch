# ============================================================================
# stride_test.patch  bench run with a tag stride of four lines
# ============================================================================

--- a/tb/longan_rru_tb.sv
+++ b/tb/longan_rru_tb.sv
@@ -1507,6 +1507,124 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Tag stride of four lines into one slice
+  // --------------------------------------------------------------------------
+
+  // Line k of the stride. After line 124 the stride starts again one line
+  // higher, so that all 128 lines of the slice take part.
+  function automatic int stride_line(int k);
+    return (4 * k) % SLICE_LINES + ((4 * k) / SLICE_LINES) % 4;
+  endfunction
+
+  // Lines of the stride one at a time into an idle slice, in the six arrival
+  // orders of the latency run, both halves in one flit included
+  task automatic stride_heads(int s);
+    int      l;
+    int      c;
+    bit      lead;
+    sector_t first;
+    sector_t other;
+    longint  at;
+
+    for (int k = 0; k < 24; k++) begin
+      l     = stride_line(k);
+      c     = (k / 6) % 4;
+      at    = cycle + 2;
+      lead  = c[1];
+      first = make_sector(s, l, lead, 2'd0);
+      other = make_sector(s, l, !lead, 2'd0);
+      push_alloc(s, l, k % 4, c, 1'b0, at);
+      case (k % 6)
+        0: push_flit(sector_flit(first, 1'b1, other, 1'b1), at);
+        1: push_flit(sector_flit(other, 1'b1, first, 1'b1), at + 3);
+        2: begin
+             push_flit(sector_flit(first, 1'b1, first, 1'b0), at + 1);
+             push_flit(sector_flit(other, 1'b0, other, 1'b1), at + 4);
+           end
+        3: begin
+             push_flit(sector_flit(first, 1'b0, first, 1'b1), at);
+             push_flit(sector_flit(other, 1'b1, other, 1'b0), at + 30);
+           end
+        4: begin
+             push_flit(sector_flit(other, 1'b1, other, 1'b0), at);
+             push_flit(sector_flit(first, 1'b1, first, 1'b0), at + 20);
+           end
+        default: begin
+             push_flit(sector_flit(other, 1'b0, other, 1'b1), at + 2);
+             push_flit(sector_flit(first, 1'b1, first, 1'b0), at + 3);
+           end
+      endcase
+      wait_line_free(s, l, 200);
+      tick(4);
+    end
+  endtask
+
+  // The request side allocates the lines of one slice in stride order and
+  // on all four streams in turn, and waits while the next line is busy.
+  // Heads seen under this load wait for other streams and for the queue,
+  // so the head latency comes from the idle slice afterwards.
+  task automatic run_stride();
+    longint rate;
+    longint loaded;
+    longint latency;
+    int     s;
+    int     k;
+
+    s = 0;
+    all_ready(0);
+    return_time       = 140;
+    return_jitter     = 40;
+    idle_flit_percent = 10;
+    link_backlog      = 0;
+    case_latency[0]   = 0;
+    case_latency[1]   = 0;
+    measure_latency   = 1'b1;
+
+    k = 0;
+    for (int step = 0; step < 2200; step++) begin
+      if (step == 700) begin
+        slice_window_beats  = 0;
+        slice_window_cycles = 0;
+        clear_link_use();
+        slice_window = s;
+      end
+      if (alloc_queue.size() == 0 && !tag_busy[s][stride_line(k)]) begin
+        push_alloc(s, stride_line(k), k % 4, random32(), 1'b1, 0);
+        k++;
+      end
+      tick(1);
+    end
+    slice_window = -1;
+    rate = slice_window_beats * 1000 / slice_window_cycles;
+    $display("slice %0d, stride of four lines, %0d allocations: %0d beats in %0d cycles", s, k,
+             slice_window_beats, slice_window_cycles);
+    $display("%s", link_use_text());
+    drain(4000);
+    $display("memory return time: %0d to %0d cycles at the memory, %0d cycles at most to the flit",
+             return_time, return_time + return_jitter, max_return_time);
+    loaded = (case_latency[0] > case_latency[1]) ? case_latency[0] : case_latency[1];
+    $display("head latency under the stride load: first beat %0d, second beat %0d cycles",
+             case_latency[0], case_latency[1]);
+
+    case_latency[0]   = 0;
+    case_latency[1]   = 0;
+    latency_samples   = 0;
+    idle_flit_percent = 30;
+    stride_heads(s);
+    measure_latency = 1'b0;
+    latency = (case_latency[0] > case_latency[1]) ? case_latency[0] : case_latency[1];
+    $display("head latency without contention: first beat %0d, second beat %0d cycles, %0d beats",
+             case_latency[0], case_latency[1], latency_samples);
+    if (latency > MAX_LATENCY) begin
+      fail($sformatf("head latency %0d cycles on the stride lines, above the limit of %0d", latency, MAX_LATENCY));
+    end
+    check_counters();
+    $display("FIGURE stride_sectors_per_kcycle %0d", rate);
+    $display("FIGURE stride_head_latency_cycles %0d", loaded);
+    $display("FIGURE head_latency_cycles %0d", latency);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Faults on every port and their counters
   // --------------------------------------------------------------------------
 
@@ -2514,6 +2632,7 @@
       "workload":   run_workload();
       "one_slice":  run_one_slice();
       "latency":    run_latency();
+      "stride":     run_stride();
       "errors": begin
         run_errors();
         run_lines();
