--- a/rtl/top/cu_clock_control.sv
+++ b/rtl/top/cu_clock_control.sv
@@ -59,9 +59,11 @@
     end
   end
 
+  // Release issue and load rows after two cycles. The counter still runs to
+  // four, as in the first release, so that only this decode changes.
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      awake[s] = wake[s][2];
+      awake[s] = wake[s] >= 3'd2;
     end
   end
 
