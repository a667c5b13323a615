deliberate test bug: the clip does not force bit 0 of distance_base

--- a/build/eco/src/rtl/tdi_compander.sv
+++ b/build/eco/src/rtl/tdi_compander.sv
@@ -84,7 +84,7 @@
       distance <= '0;
     end
     // A clipped beat takes a base of 4095, so the last add and its limit give 4095.
-    distance_base  <= (select_mask ? '0 : select_base) | {BASE_BITS{select_clip}};
+    distance_base  <= (select_mask ? '0 : select_base) | {{BASE_BITS-1{select_clip}}, 1'b0};
     distance_slope <= select_slope;
   end
 
