# ============================================================================
# bench.patch  ERROR response checks and test of the register port
# ============================================================================

--- a/tb/longan_rru_tb.sv
+++ b/tb/longan_rru_tb.sv
@@ -71,6 +71,15 @@
   localparam logic [11:0] ADDR_STATUS   = 12'h004;
   localparam logic [11:0] ADDR_COUNTERS = 12'h010;
 
+  // When an address phase may start against the transfer ahead of it: after
+  // that transfer ends, from its first data-phase cycle, in its second ERROR
+  // cycle, or from its first data-phase cycle and withdrawn (IDLE) in its
+  // second ERROR cycle to start again after it ends.
+  localparam logic [1:0] ISSUE_AFTER     = 2'd0;
+  localparam logic [1:0] ISSUE_PIPELINED = 2'd1;
+  localparam logic [1:0] ISSUE_ON_ERROR  = 2'd2;
+  localparam logic [1:0] ISSUE_WITHDRAWN = 2'd3;
+
   typedef struct packed {
     logic [2:0]  slice;
     logic [6:0]  line;
@@ -118,6 +127,7 @@
     logic [11:0] addr;
     logic [31:0] wdata;
     logic        early;
+    logic [1:0]  issue;
   } ahb_command_t;
 
   // ==========================================================================
@@ -284,9 +294,23 @@
   bit [31:0]    ahb_result_data    [$];
   bit           ahb_result_aborted [$];
   int           ahb_result_waits   [$];
+  longint       ahb_result_cycle   [$];
   int           fab_high_edges  = 0;
   int           fab_reset_edges = 0;
 
+  // Pipelined transfers and the response check
+  ahb_command_t ahb_next;
+  longint       fab_release_cycle   = 0;
+  bit           ahb_next_on         = 1'b0;
+  bit           ahb_address_ignored = 1'b0;
+  bit           ahb_next_ignored    = 1'b0;
+  bit           ahb_current_ignored = 1'b0;
+  int           ahb_data_cycle      = 0;
+  bit           ahb_bus_known       = 1'b0;
+  bit           ahb_idle_noise      = 1'b0;
+  int           ahb_error_count     = 0;
+  int           ahb_okay_count      = 0;
+
   // ==========================================================================
   // Failure
   // ==========================================================================
@@ -1059,21 +1083,151 @@
     ahb_result_data.push_back(data);
     ahb_result_aborted.push_back(aborted);
     ahb_result_waits.push_back(ahb_waits);
+    ahb_result_cycle.push_back(fab_cycle);
     void'(ahb_queue.pop_front());
     ahb_done++;
   endtask
 
+  function automatic bit ahb_mapped(bit [11:0] addr);
+    return addr[11:2] <= 10'd1 || (addr[11:2] >= 10'd4 && addr[11:2] <= 10'd10);
+  endfunction
+
+  // Address and control of a cycle without an address phase. The noise
+  // puts hsel or htrans[1] high alone, which no transfer may be taken from.
+  task automatic ahb_address_idle();
+    if (ahb_idle_noise) begin
+      case (random_below(3))
+        0: begin
+          ahb_hsel   <= 1'b1;
+          ahb_htrans <= 2'b00;
+        end
+        1: begin
+          ahb_hsel   <= 1'b0;
+          ahb_htrans <= 2'b10;
+        end
+        default: begin
+          ahb_hsel   <= 1'b0;
+          ahb_htrans <= 2'b00;
+        end
+      endcase
+      ahb_hwrite <= random32();
+      ahb_haddr  <= random32();
+    end else begin
+      ahb_hsel   <= 1'b0;
+      ahb_htrans <= 2'b00;
+    end
+  endtask
+
   task automatic ahb_bus_idle();
-    ahb_hsel   <= 1'b0;
-    ahb_htrans <= 2'b00;
-    ahb_hwrite <= random32();
-    ahb_haddr  <= random32();
-    ahb_hwdata <= random32();
+    if (ahb_idle_noise) begin
+      ahb_address_idle();
+      ahb_hwdata <= random32();
+    end else begin
+      ahb_hsel   <= 1'b0;
+      ahb_htrans <= 2'b00;
+      ahb_hwrite <= random32();
+      ahb_haddr  <= random32();
+      ahb_hwdata <= random32();
+    end
   endtask
 
+  task automatic ahb_drive_address(ahb_command_t c);
+    ahb_hsel   <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_hwrite <= c.write;
+    ahb_haddr  <= c.addr;
+    ahb_hsize  <= 3'd2;
+  endtask
+
+  task automatic ahb_start_data(ahb_command_t c, bit ignored);
+    ahb_current         = c;
+    ahb_current_ignored = ignored;
+    ahb_hwdata <= c.write ? c.wdata : random32();
+    ahb_waits      = 0;
+    ahb_data_cycle = 0;
+    ahb_state      = AHB_DATA;
+  endtask
+
+  // Response in one cycle. A transfer whose address phase fell in the
+  // fabric reset was ignored and answers as an idle cycle does.
+  function automatic bit ahb_response_fits(logic readyout, logic resp);
+    if (ahb_state != AHB_DATA || ahb_current_ignored) begin
+      return readyout === 1'b1 && resp === 1'b0;
+    end
+    if (ahb_current.addr[11:3] == 9'd0) begin
+      return readyout === 1'b1 && resp === 1'b0;
+    end
+    if (ahb_mapped(ahb_current.addr)) begin
+      return (readyout === 1'b1 || readyout === 1'b0) && resp === 1'b0;
+    end
+    if (ahb_data_cycle == 0) begin
+      return readyout === 1'b0 && resp === 1'b1;
+    end
+    return readyout === 1'b1 && resp === 1'b1;
+  endfunction
+
+  function automatic string ahb_response_fault(string when);
+    string expected;
+    if (ahb_state != AHB_DATA) begin
+      return $sformatf("AHB-Lite hreadyout %b and hresp %b in a cycle without a data phase%s, expected 1 and 0",
+                       ahb_hreadyout, ahb_hresp, when);
+    end
+    if (ahb_current_ignored) begin
+      expected = "1 and 0, the address phase fell in the fabric reset";
+    end else if (ahb_current.addr[11:3] == 9'd0) begin
+      expected = "1 and 0 (OKAY, no wait state)";
+    end else if (ahb_mapped(ahb_current.addr)) begin
+      expected = "hresp 0 (OKAY)";
+    end else if (ahb_data_cycle == 0) begin
+      expected = "0 and 1 (first ERROR cycle)";
+    end else begin
+      expected = "1 and 1 (second ERROR cycle)";
+    end
+    return $sformatf("AHB-Lite hreadyout %b and hresp %b in data-phase cycle %0d of the %s of %h%s, expected %s",
+                     ahb_hreadyout, ahb_hresp, ahb_data_cycle + 1, ahb_current.write ? "write" : "read",
+                     ahb_current.addr, when, expected);
+  endfunction
+
+  // Wait state, ERROR cycle or end of the current data phase
+  task automatic ahb_data_step(output bit complete);
+    complete = ahb_hreadyout === 1'b1;
+    if (!complete) begin
+      ahb_waits++;
+      ahb_data_cycle++;
+      if (ahb_waits > 400) begin
+        fail($sformatf("AHB-Lite transfer at %h waits without end", ahb_current.addr));
+      end
+      return;
+    end
+    if (ahb_current_ignored || ahb_mapped(ahb_current.addr)) begin
+      ahb_okay_count++;
+    end else begin
+      ahb_error_count++;
+      if (!ahb_current.write && ahb_hrdata !== 32'h0) begin
+        fail($sformatf("unmapped read of %h returns %h, expected 0", ahb_current.addr, ahb_hrdata));
+      end
+    end
+  endtask
+
+  // Address phase of the next command while the current one is in its data
+  // phase
+  function automatic bit ahb_overlap_due();
+    if (ahb_state != AHB_DATA || ahb_next_on || ahb_queue.size() < 2) begin
+      return 1'b0;
+    end
+    case (ahb_queue[1].issue)
+      ISSUE_PIPELINED: return 1'b1;
+      ISSUE_WITHDRAWN: return ahb_data_cycle == 0;
+      ISSUE_ON_ERROR:  return ahb_data_cycle == 1 && !ahb_current_ignored && !ahb_mapped(ahb_current.addr);
+      default:         return 1'b0;
+    endcase
+  endfunction
+
   always @(posedge fab_clk) begin : fabric_side
+    bit complete;
     fab_cycle = fab_cycle + 1;
     if (junk_mode) begin
+      ahb_bus_known = 1'b0;
       ahb_hsel   <= random32();
       ahb_htrans <= random32();
       ahb_hwrite <= random32();
@@ -1082,53 +1236,79 @@
     end else if (fab_rst_n !== 1'b1) begin
       fab_high_edges = 0;
       fab_reset_edges++;
+
+      // The cycle in which the reset falls may still show the transfer's own
+      // response, since the port's registers reset at this edge. The reset
+      // at start-up is not judged, because the registers may hold any value
+      // until the synchronizer has first asserted.
+      if (ahb_bus_known && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) &&
+          !(fab_reset_edges == 1 && ahb_response_fits(ahb_hreadyout, ahb_hresp))) begin
+        fail(ahb_response_fault(" in the fabric reset"));
+      end
+
       if (ahb_state != AHB_IDLE) begin
         finish_ahb('0, 1'b1);
       end
-      ahb_state = AHB_IDLE;
+      if (ahb_next_on) begin
+        finish_ahb('0, 1'b1);
+      end
+      ahb_next_on = 1'b0;
+      ahb_state   = AHB_IDLE;
       ahb_bus_idle();
     end else begin
       fab_reset_edges = 0;
       if (fab_high_edges < 2) begin
         fab_high_edges++;
+        if (fab_high_edges == 2) begin
+          fab_release_cycle = fab_cycle;
+        end
       end
 
+      // Response of the cycle that ended
+      if (!ahb_response_fits(ahb_hreadyout, ahb_hresp)) begin
+        fail(ahb_response_fault(""));
+      end
+      ahb_bus_known = 1'b1;
+
       case (ahb_state)
         AHB_ADDRESS: begin
           if (ahb_hreadyout === 1'b1) begin
-            ahb_hsel   <= 1'b0;
-            ahb_htrans <= 2'b00;
-            ahb_hwdata <= ahb_current.write ? ahb_current.wdata : random32();
-            ahb_waits  = 0;
-            ahb_state  = AHB_DATA;
+            ahb_address_idle();
+            ahb_start_data(ahb_current, ahb_address_ignored);
           end
         end
         AHB_DATA: begin
-          if (ahb_hreadyout === 1'b1) begin
-            if (ahb_hresp !== 1'b0) begin
-              fail($sformatf("AHB-Lite response %b at address %h", ahb_hresp, ahb_current.addr));
-            end
+          ahb_data_step(complete);
+          if (complete) begin
             finish_ahb(ahb_hrdata, 1'b0);
-            ahb_state = AHB_IDLE;
-          end else begin
-            ahb_waits++;
-            if (ahb_waits > 400) begin
-              fail($sformatf("AHB-Lite transfer at %h waits without end", ahb_current.addr));
+            if (ahb_next_on) begin
+              ahb_next_on = 1'b0;
+              ahb_address_idle();
+              ahb_start_data(ahb_next, ahb_next_ignored);
+            end else begin
+              ahb_state = AHB_IDLE;
             end
+          end else if (ahb_next_on && ahb_next.issue == ISSUE_WITHDRAWN && ahb_hresp === 1'b1) begin
+            ahb_next_on = 1'b0;
+            ahb_address_idle();
           end
         end
         default: ;
       endcase
 
+      if (ahb_overlap_due()) begin
+        ahb_next         = ahb_queue[1];
+        ahb_next_ignored = fab_high_edges < 2;
+        ahb_next_on      = 1'b1;
+        ahb_drive_address(ahb_next);
+      end
+
       if (ahb_state == AHB_IDLE) begin
         if (ahb_queue.size() != 0 && (fab_high_edges == 2 || ahb_queue[0].early)) begin
-          ahb_current = ahb_queue[0];
-          ahb_hsel   <= 1'b1;
-          ahb_htrans <= 2'b10;
-          ahb_hwrite <= ahb_current.write;
-          ahb_haddr  <= ahb_current.addr;
-          ahb_hsize  <= 3'd2;
-          ahb_state  = AHB_ADDRESS;
+          ahb_current         = ahb_queue[0];
+          ahb_address_ignored = fab_high_edges < 2;
+          ahb_drive_address(ahb_current);
+          ahb_state = AHB_ADDRESS;
         end else begin
           ahb_bus_idle();
         end
@@ -1155,6 +1335,7 @@
     c.addr  = addr;
     c.wdata = wdata;
     c.early = early;
+    c.issue = ISSUE_AFTER;
     ahb_queue.push_back(c);
     while (ahb_done <= index) begin
       @(negedge core_clk);
@@ -1164,6 +1345,31 @@
     waits   = ahb_result_waits[index];
   endtask
 
+  // Queued transfer, for transfers back to back
+  task automatic ahb_post(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
+                          input bit early, input bit [1:0] issue, output int index);
+    ahb_command_t c;
+    index   = ahb_issued;
+    ahb_issued++;
+    c.write = write;
+    c.addr  = addr;
+    c.wdata = wdata;
+    c.early = early;
+    c.issue = issue;
+    ahb_queue.push_back(c);
+  endtask
+
+  task automatic ahb_result(input int index, output bit [31:0] rdata, output bit aborted,
+                            output int waits, output longint done_cycle);
+    while (ahb_done <= index) begin
+      @(negedge core_clk);
+    end
+    rdata      = ahb_result_data[index];
+    aborted    = ahb_result_aborted[index];
+    waits      = ahb_result_waits[index];
+    done_cycle = ahb_result_cycle[index];
+  endtask
+
   task automatic ahb_read(input bit [11:0] addr, output bit [31:0] rdata);
     bit aborted;
     int waits;
@@ -2761,6 +2967,7 @@
     command.addr  = ADDR_CTRL;
     command.wdata = 32'h0;
     command.early = 1'b1;
+    command.issue = ISSUE_AFTER;
     ahb_queue.push_back(command);
     ahb_issued++;
     #(reset_hold_ns);
@@ -3197,6 +3404,395 @@
     check_counters();
   endtask
 
+  // --------------------------------------------------------------------------
+  // ERROR response of unmapped offsets
+  // --------------------------------------------------------------------------
+
+  bit [9:0] unmapped_words [$];
+
+  // Gaps and ends of the map, a high bit alone, and every word one address
+  // bit away from a mapped word
+  task automatic collect_unmapped_words();
+    bit [9:0] word;
+    bit       listed;
+
+    unmapped_words.delete();
+    unmapped_words.push_back(10'h002);
+    unmapped_words.push_back(10'h003);
+    unmapped_words.push_back(10'h00b);
+    unmapped_words.push_back(10'h3ff);
+    unmapped_words.push_back(10'h200);
+    for (int mapped = 0; mapped <= 10; mapped++) begin
+      for (int b = 0; b < 10; b++) begin
+        word   = 10'(mapped) ^ (10'h1 << b);
+        listed = mapped == 2 || mapped == 3 || ahb_mapped({word, 2'b00});
+        foreach (unmapped_words[i]) begin
+          if (unmapped_words[i] == word) begin
+            listed = 1'b1;
+          end
+        end
+        if (!listed) begin
+          unmapped_words.push_back(word);
+        end
+      end
+    end
+  endtask
+
+  function automatic bit [11:0] unmapped_address();
+    return {unmapped_words[random_below(unmapped_words.size())], 2'(random32())};
+  endfunction
+
+  task automatic check_mapped_okay();
+    expect_register(ADDR_CTRL | 12'h3, {31'h0, crit_value}, "CTRL");
+    expect_register(ADDR_STATUS | 12'h2, 32'h1, "STATUS");
+    ahb_write(ADDR_STATUS | 12'h1, 32'h0);
+    expect_register(ADDR_STATUS, 32'h1, "STATUS after a write");
+    expect_register(ADDR_COUNTERS + 12'(4 * CNT_UNALLOC) + 12'h3, model.count[CNT_UNALLOC][31:0],
+                    counter_name(CNT_UNALLOC));
+    check_counters();
+  endtask
+
+  // An unmapped transfer, then one that starts against its ERROR response
+  task automatic after_error(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
+                             input bit [1:0] issue, output bit [31:0] rdata, output int waits);
+    bit [31:0] value;
+    bit        aborted;
+    int        index;
+    longint    done_cycle;
+
+    ahb_post(chance(50), unmapped_address(), random32(), 1'b0, ISSUE_AFTER, index);
+    ahb_post(write, addr, wdata, 1'b0, issue, index);
+
+    ahb_result(index - 1, value, aborted, waits, done_cycle);
+    ahb_result(index, rdata, aborted, waits, done_cycle);
+    if (aborted) begin
+      fail($sformatf("AHB-Lite transfer at %h after an ERROR response aborted", addr));
+    end
+  endtask
+
+  // Unmapped transfers back to back, with the timing that each way of issue
+  // gives when the port takes an address phase in the second ERROR cycle
+  task automatic unmapped_back_to_back(bit [1:0] issue, int count);
+    bit [31:0] value;
+    bit        aborted;
+    int        waits;
+    int        index;
+    int        first;
+    longint    done_cycle;
+    longint    last_cycle;
+    longint    spacing;
+
+    spacing = (issue == ISSUE_PIPELINED || issue == ISSUE_ON_ERROR) ? 2 : 3;
+    for (int k = 0; k < count; k++) begin
+      ahb_post(chance(50), unmapped_address(), random32(), 1'b0, issue, index);
+      if (k == 0) begin
+        first = index;
+      end
+    end
+    for (int k = first; k <= index; k++) begin
+      ahb_result(k, value, aborted, waits, done_cycle);
+      if (aborted || waits != 1) begin
+        fail($sformatf("unmapped transfer %0d of %0d back to back: aborted %b, %0d wait cycles",
+                       k - first + 1, count, aborted, waits));
+      end
+      if (k > first && done_cycle - last_cycle != spacing) begin
+        fail($sformatf("unmapped transfers back to back (issue %0d) end %0d fabric cycles apart, expected %0d",
+                       issue, done_cycle - last_cycle, spacing));
+      end
+      last_cycle = done_cycle;
+    end
+    expect_register(ADDR_CTRL, {31'h0, crit_value}, "CTRL after unmapped writes");
+  endtask
+
+  task automatic registers_in_error_cycle(bit [1:0] issue, int slice);
+    bit [31:0] value;
+    bit [11:0] counter;
+    bit        next;
+    int        waits;
+
+    counter = ADDR_COUNTERS + 12'(4 * CNT_UNALLOC);
+    make_unalloc_events(slice);
+
+    // CTRL and STATUS
+    next = !crit_value;
+    open_crit_window();
+    after_error(1'b1, ADDR_CTRL, {31'h7fff_ffff, next}, issue, value, waits);
+    close_crit_window(next);
+    after_error(1'b0, ADDR_CTRL, '0, issue, value, waits);
+    if (value !== {31'h0, next}) begin
+      fail($sformatf("CTRL reads %h after a write in the second ERROR cycle, expected %h", value, next));
+    end
+    after_error(1'b0, ADDR_STATUS, '0, issue, value, waits);
+    if (value !== 32'h1) begin
+      fail($sformatf("STATUS reads %h in the second ERROR cycle, expected 1", value));
+    end
+
+    // Counter read and clear
+    after_error(1'b0, counter, '0, issue, value, waits);
+    if (value !== model.count[CNT_UNALLOC][31:0]) begin
+      fail($sformatf("CNT_UNALLOC reads %0d in the second ERROR cycle, expected %0d", value,
+                     model.count[CNT_UNALLOC]));
+    end
+    after_error(1'b1, counter, random32(), issue, value, waits);
+    model.clear_counter(CNT_UNALLOC);
+    after_error(1'b0, counter, '0, issue, value, waits);
+    if (value !== 32'h0) begin
+      fail($sformatf("CNT_UNALLOC reads %0d after a clear in the second ERROR cycle", value));
+    end
+
+    // Events after a clear, with no counter access between
+    after_error(1'b1, counter, random32(), issue, value, waits);
+    model.clear_counter(CNT_UNALLOC);
+    make_unalloc_events(slice);
+    after_error(1'b0, counter, '0, issue, value, waits);
+    if (value !== model.count[CNT_UNALLOC][31:0]) begin
+      fail($sformatf("CNT_UNALLOC reads %0d after a clear and two events, expected %0d", value,
+                     model.count[CNT_UNALLOC]));
+    end
+    check_counters();
+  endtask
+
+  // Events of one counter's kind, settled in the counter
+  task automatic make_counter_events(int counter);
+    case (counter)
+      CNT_TYPE: begin
+        push_flit(junk_flit(4'd12), 0);
+        flit_queue[flit_queue.size() - 1].valid = 2'b00;
+      end
+      CNT_NOCREDIT: begin
+        stall_slice(1'b0, 1'b1);
+      end
+      CNT_UNALLOC: begin
+        push_pair(make_sector(5, 127, 1'b0, 2'd0), make_sector(5, 126, 1'b1, 2'd0));
+      end
+      CNT_DUPLICATE: begin
+        push_alloc(6, 70, 1, 0, 1'b0, 0);
+        tick(2);
+        push_pair(make_sector(6, 70, 1'b0, 2'd0), make_sector(6, 70, 1'b0, 2'd0));
+        push_single(make_sector(6, 70, 1'b1, 2'd0));
+      end
+      CNT_BUSY: begin
+        push_alloc(7, 71, 2, 0, 1'b0, 0);
+        push_alloc(7, 71, 3, 0, 1'b0, 0);
+        tick(2);
+        push_pair(make_sector(7, 71, 1'b0, 2'd0), make_sector(7, 71, 1'b1, 2'd0));
+      end
+      CNT_POISON: begin
+        push_alloc(4, 72, 0, 0, 1'b0, 0);
+        tick(2);
+        push_pair(make_sector(4, 72, 1'b0, 2'd1), make_sector(4, 72, 1'b1, 2'd1));
+      end
+      default: begin
+        push_alloc(0, 73, 3, 0, 1'b0, 0);
+        tick(2);
+        push_pair(make_sector(0, 73, 1'b0, 2'd2), make_sector(0, 73, 1'b1, 2'd3));
+      end
+    endcase
+    drain(2000);
+    tick(40);
+  endtask
+
+  // Each counter counts again after its clear, with no counter access
+  // between, which a clear held on past its handshake would hide.
+  task automatic counts_after_clear();
+    bit [31:0] value;
+    int        waits;
+    for (int i = 0; i < COUNTERS; i++) begin
+      after_error(1'b1, ADDR_COUNTERS + 12'(4 * i), random32(), ISSUE_ON_ERROR, value, waits);
+      model.clear_counter(i);
+      make_counter_events(i);
+      after_error(1'b0, ADDR_COUNTERS + 12'(4 * i), '0, ISSUE_ON_ERROR, value, waits);
+      if (model.count[i] == 0 || value !== model.count[i][31:0]) begin
+        fail($sformatf("%s reads %0d after a clear and new events, expected %0d (not 0)", counter_name(i),
+                       value, model.count[i]));
+      end
+    end
+  endtask
+
+  // Unmapped transfers held behind the wait states of a counter read
+  task automatic error_behind_counter();
+    bit [31:0] value;
+    bit        aborted;
+    int        waits;
+    int        index;
+    longint    done_cycle;
+
+    // Counter, unmapped, counter, unmapped, CTRL
+    make_unalloc_events(6);
+    ahb_post(1'b0, ADDR_COUNTERS + 12'(4 * CNT_UNALLOC), '0, 1'b0, ISSUE_AFTER, index);
+    ahb_post(1'b1, unmapped_address(), 32'hffff_ffff, 1'b0, ISSUE_PIPELINED, index);
+    ahb_post(1'b0, ADDR_COUNTERS + 12'(4 * CNT_UNALLOC), '0, 1'b0, ISSUE_PIPELINED, index);
+    ahb_post(1'b0, unmapped_address(), '0, 1'b0, ISSUE_WITHDRAWN, index);
+    ahb_post(1'b0, ADDR_CTRL, '0, 1'b0, ISSUE_PIPELINED, index);
+
+    ahb_result(index - 4, value, aborted, waits, done_cycle);
+    if (value !== model.count[CNT_UNALLOC][31:0] || waits == 0) begin
+      fail($sformatf("CNT_UNALLOC reads %0d after %0d wait cycles, expected %0d after one or more",
+                     value, waits, model.count[CNT_UNALLOC]));
+    end
+    ahb_result(index - 2, value, aborted, waits, done_cycle);
+    if (value !== model.count[CNT_UNALLOC][31:0]) begin
+      fail($sformatf("CNT_UNALLOC reads %0d behind an ERROR response, expected %0d", value,
+                     model.count[CNT_UNALLOC]));
+    end
+    ahb_result(index, value, aborted, waits, done_cycle);
+    if (value !== {31'h0, crit_value}) begin
+      fail($sformatf("CTRL reads %h behind an ERROR response, expected %h", value, crit_value));
+    end
+  endtask
+
+  // Fabric reset in the address phase (at 0) or in an ERROR cycle of an
+  // unmapped transfer. The next transfer, queued in the reset, is unmapped
+  // and starts in the first cycle after the reset.
+  task automatic fab_reset_in_error(int at, bit write);
+    bit [31:0] value;
+    bit        aborted;
+    int        waits;
+    int        index;
+    int        after;
+    longint    done_cycle;
+
+    ahb_post(write, 12'h800, 32'h0, 1'b0, ISSUE_AFTER, index);
+    while (!(ahb_state == AHB_ADDRESS && ahb_done == index)) begin
+      @(negedge fab_clk);
+    end
+    repeat (at) @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    open_crit_window();
+    ahb_post(!write, unmapped_address(), 32'h0, 1'b0, ISSUE_AFTER, after);
+    #(reset_hold_ns);
+    fab_rst_n = 1'b1;
+
+    ahb_result(index, value, aborted, waits, done_cycle);
+    if (!aborted) begin
+      fail($sformatf("unmapped transfer with a fabric reset in cycle %0d was not abandoned", at));
+    end
+    ahb_result(after, value, aborted, waits, done_cycle);
+    if (aborted || done_cycle != fab_release_cycle + 3) begin
+      fail($sformatf("unmapped transfer after the fabric reset ends in fabric cycle %0d, expected %0d",
+                     done_cycle, fab_release_cycle + 3));
+    end
+    close_crit_window(1'b1);
+    expect_register(ADDR_CTRL, 32'h1, $sformatf("CTRL after a fabric reset in cycle %0d of an ERROR response", at));
+  endtask
+
+  // An unmapped transfer in the last cycle of the fabric reset is ignored.
+  // The one pipelined behind it, in the first cycle after the reset, is not.
+  task automatic unmapped_at_fab_release();
+    bit [31:0] value;
+    bit        aborted;
+    int        waits;
+    int        index;
+    longint    done_cycle;
+
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    open_crit_window();
+    ahb_post(1'b0, unmapped_address(), '0, 1'b1, ISSUE_AFTER, index);
+    ahb_post(1'b1, unmapped_address(), '0, 1'b0, ISSUE_PIPELINED, index);
+    #(reset_hold_ns);
+    fab_rst_n = 1'b1;
+
+    ahb_result(index - 1, value, aborted, waits, done_cycle);
+    if (aborted || waits != 0) begin
+      fail($sformatf("unmapped read in the last cycle of the fabric reset: aborted %b, %0d wait cycles",
+                     aborted, waits));
+    end
+    ahb_result(index, value, aborted, waits, done_cycle);
+    if (aborted || waits != 1 || done_cycle != fab_release_cycle + 3) begin
+      fail($sformatf("unmapped write in the first cycle after the fabric reset ends in fabric cycle %0d after %0d wait cycles, expected %0d after 1",
+                     done_cycle, waits, fab_release_cycle + 3));
+    end
+    close_crit_window(1'b1);
+    expect_register(ADDR_CTRL, 32'h1, "CTRL after the fabric reset");
+  endtask
+
+  task automatic unmapped_in_core_reset();
+    bit [31:0] value;
+    bit        aborted;
+    int        waits;
+    int        index;
+    longint    done_cycle;
+
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    fork
+      #(reset_hold_ns);
+      begin
+        tick(12);
+        expect_register(ADDR_STATUS, 32'h0, "STATUS in the core reset");
+        ahb_post(1'b1, unmapped_address(), 32'hffff_ffff, 1'b0, ISSUE_AFTER, index);
+        ahb_post(1'b0, ADDR_COUNTERS + 12'(4 * CNT_BUSY), '0, 1'b0, ISSUE_ON_ERROR, index);
+        ahb_post(1'b0, unmapped_address(), '0, 1'b0, ISSUE_PIPELINED, index);
+        ahb_post(1'b1, ADDR_COUNTERS + 12'(4 * CNT_TYPE), '0, 1'b0, ISSUE_ON_ERROR, index);
+
+        // Unmapped, counter, unmapped, counter
+        for (int k = 0; k < 4; k++) begin
+          ahb_result(index - 3 + k, value, aborted, waits, done_cycle);
+          if (aborted || value !== 32'h0 || (k % 2 == 1 && waits != 0)) begin
+            fail($sformatf("transfer %0d in the core reset: aborted %b, reads %h after %0d wait cycles",
+                           k + 1, aborted, value, waits));
+          end
+        end
+      end
+    join
+    core_rst_n = 1'b1;
+    wait_core_ready();
+    wait_status_ready();
+    expect_register(ADDR_CTRL, {31'h0, crit_value}, "CTRL after the core reset");
+    check_counters();
+  endtask
+
+  task automatic run_ahb_errors();
+    ahb_idle_noise = 1'b1;
+    collect_unmapped_words();
+    make_unalloc_events(1);
+    check_mapped_okay();
+
+    // Unmapped reads return 0 and writes change no register
+    for (int round = 0; round < 2; round++) begin
+      set_crit_first(round[0]);
+      foreach (unmapped_words[i]) begin
+        ahb_write({unmapped_words[i], 2'(random32())}, {31'h7fff_ffff, !round[0]});
+        expect_register({unmapped_words[i], 2'(random32())}, 32'h0,
+                        $sformatf("unmapped word %h", unmapped_words[i]));
+        expect_register(ADDR_CTRL, {31'h0, round[0]}, $sformatf("CTRL after a write to unmapped word %h",
+                                                                 unmapped_words[i]));
+      end
+      check_counters();
+    end
+
+    // Back to back: after the end, pipelined, in the second ERROR cycle, withdrawn
+    for (int issue = 0; issue < 4; issue++) begin
+      unmapped_back_to_back(2'(issue), 2);
+      unmapped_back_to_back(2'(issue), 5);
+    end
+
+    // Register and counter transfers against an ERROR response
+    registers_in_error_cycle(ISSUE_ON_ERROR, 2);
+    registers_in_error_cycle(ISSUE_PIPELINED, 3);
+    counts_after_clear();
+    error_behind_counter();
+
+    // Fabric reset in each cycle of the response
+    for (int at = 0; at < 3; at++) begin
+      fab_reset_in_error(at, 1'b0);
+      fab_reset_in_error(at, 1'b1);
+    end
+    unmapped_at_fab_release();
+
+    // Core reset
+    unmapped_in_core_reset();
+
+    // Every mapped register still answers OKAY
+    make_unalloc_events(7);
+    check_mapped_okay();
+    clear_counters();
+    ahb_idle_noise = 1'b0;
+    $display("ahb_errors: %0d ERROR responses and %0d OKAY transfers checked", ahb_error_count,
+             ahb_okay_count);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3266,6 +3862,7 @@
       "reset_core": run_reset_core();
       "reset_fab":  run_reset_fab();
       "reset_both": run_reset_both();
+      "ahb_errors": run_ahb_errors();
       "prefetch": begin
         run_prefetch();
         run_streams();
