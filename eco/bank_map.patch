# ============================================================================
# bank_map.patch  XOR fold of the slice's bank index
# ============================================================================

--- a/rtl/slice/bank_map.sv
+++ b/rtl/slice/bank_map.sv
@@ -9,7 +9,9 @@
   output logic [5:0] row
 );
 
-  assign bank = line[1:0];
+  // The row still holds line[6:2] and half, so the folded bank keeps the map
+  // one to one.
+  assign bank = line[1:0] ^ line[3:2] ^ line[5:4] ^ {line[6], half};
   assign row  = {line[6:2], half};
 
 endmodule
