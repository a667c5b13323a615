deliberate test bug: scan_mode does not hold the clip off

--- a/build/eco/src/rtl/tdi_merge.sv
+++ b/build/eco/src/rtl/tdi_merge.sv
@@ -203,7 +203,7 @@
   logic                         blend_clip;
 
   always_ff @(posedge clk) begin
-    weight_clip <= partial_short_flag & ~partial_mask & ~scan_mode;
+    weight_clip <= partial_short_flag & ~partial_mask;
     blend_clip  <= weight_clip;
     linear_clip <= blend_clip;
   end
