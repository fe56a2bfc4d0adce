--- a/tb/rru_reference_model.sv	2026-12-25 11:23:06.495753160 +0000
+++ b/tb/rru_reference_model.sv	2026-12-25 11:23:06.695178247 +0000
@@ -43,9 +43,9 @@
     logic         error;
   } beat_t;
 
-  // Bank map of the slice
+  // Bank map of the slice, the XOR fold of the ECO
   function automatic int bank_of(bit [6:0] line, bit half);
-    return line[1:0];
+    return line[1:0] ^ line[3:2] ^ line[5:4] ^ {line[6], half};
   endfunction
 
   function automatic string counter_name(int index);
