diff -ru a/rtl/orthite_pkg.sv b/rtl/orthite_pkg.sv
--- a/rtl/orthite_pkg.sv
+++ b/rtl/orthite_pkg.sv
@@ -76,7 +76,7 @@
   // Settings and register map
   // ----------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE          = 32'h4F48_5231;
+  localparam logic [31:0] ID_VALUE          = 32'h4F48_5232;
   localparam logic [12:0] RATIO_RESET       = 13'h0100;
   localparam logic [12:0] RATIO_MIN         = 13'h0100;
   localparam logic [12:0] RATIO_MAX         = 13'h1000;
diff -ru a/rtl/orthite_warp_blend.sv b/rtl/orthite_warp_blend.sv
--- a/rtl/orthite_warp_blend.sv
+++ b/rtl/orthite_warp_blend.sv
@@ -504,7 +504,8 @@
     horizontal_top   <= top_sum[15:0];
     horizontal_delta <= delta_sum[16:0];
     horizontal_long  <= diff_long;
-    horizontal_sat   <= diff_sat;
+    // Stepping B: a long pixel at full scale is clipped whatever the knee.
+    horizontal_sat   <= (diff_long == 12'hFFF) ? 5'd16 : diff_sat;
   end
 
   // Vertical interpolation with rounding
