diff --git a/rtl/d2d_link.sv b/rtl/d2d_link.sv
--- a/rtl/d2d_link.sv
+++ b/rtl/d2d_link.sv
@@ -123,8 +123,6 @@
   end
 
   // adapter port registers
-  // A bit on the pins at the edge where d2d_link_up rises arrived while the
-  // link was down, so each bit is taken only when d2d_link_up was already high.
   logic [3:0] credit_in;
   logic [3:0] token_in;
 
@@ -133,8 +131,8 @@
       credit_in <= '0;
       token_in <= '0;
     end else begin
-      credit_in <= d2d_credit & {4{link_up_d2d}};
-      token_in <= d2d_token & {4{link_up_d2d}};
+      credit_in <= d2d_credit;
+      token_in <= d2d_token;
     end
   end
 
