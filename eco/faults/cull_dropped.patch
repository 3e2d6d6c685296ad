diff --git a/rtl/screen_project.sv b/rtl/screen_project.sv
--- a/rtl/screen_project.sv
+++ b/rtl/screen_project.sv
@@ -240,7 +240,7 @@
   logic bound_cull;
 
   assign bound_finite = (low[30:23] != 8'hff) & (high[30:23] != 8'hff);
-  assign behind_eye = (high[31] | (high[30:23] == 8'd0)) & ~near_nan;
+  assign behind_eye = 1'b0;
   assign bound_cull = bound_finite & ((bound_beat != 2'd0) | behind_eye);
 
   // hi_3 and the near-plane test wait one cycle
