deliberate test bug: the clip is not cleared by the column mask, so a masked column with a saturated short sum gives 4095

--- a/build/eco/src/rtl/tdi_merge.sv
+++ b/build/eco/src/rtl/tdi_merge.sv
@@ -203,7 +203,7 @@
   logic                         blend_clip;
 
   always_ff @(posedge clk) begin
-    weight_clip <= partial_short_flag & ~partial_mask & ~scan_mode;
+    weight_clip <= partial_short_flag & ~scan_mode;
     blend_clip  <= weight_clip;
     linear_clip <= blend_clip;
   end
