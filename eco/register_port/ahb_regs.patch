# ============================================================================
# ahb_regs.patch  ERROR response for unmapped register offsets
# ============================================================================

--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -82,6 +82,7 @@
   logic       accept;
   logic [9:0] word;
   logic       word_counter;
+  logic       word_unmapped;
   logic [2:0] word_index;
 
   assign accept       = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -89,6 +90,8 @@
   assign word_counter = word >= WORD_COUNT_FIRST && word <= WORD_COUNT_LAST;
   assign word_index   = word[2:0] - 3'd4;
 
+  assign word_unmapped = !(word == WORD_CTRL || word == WORD_STATUS || word_counter);
+
   // --------------------------------------------------------------------------
   // Transfers, fabric clock
   // --------------------------------------------------------------------------
@@ -101,6 +104,8 @@
   logic [2:0]  counter_index;
   logic [31:0] counter_data;
   logic [31:0] held_count;
+  logic        error_first;
+  logic        error_second;
 
   // Counter accesses hold the data phase until the core side answers, or
   // until the core is seen in reset.
@@ -154,8 +159,21 @@
     end
   end
 
-  assign ahb_hreadyout = !counter_wait;
-  assign ahb_hresp     = 1'b0;
+  // ERROR response
+  // The bus's ahb_hready follows ahb_hreadyout, which is low in the first
+  // ERROR cycle, so error_first falls after one cycle without a hold term.
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+      error_first  <= 1'b0;
+      error_second <= 1'b0;
+    end else begin
+      error_first  <= accept && word_unmapped;
+      error_second <= error_first;
+    end
+  end
+
+  assign ahb_hreadyout = !counter_wait && !error_first;
+  assign ahb_hresp     = error_first || error_second;
 
   always_comb begin
     if (read_ctrl) begin
