deliberate test bug: the clip reaches the compander one stage after its beat

--- a/build/eco/src/rtl/tdi_merge.sv
+++ b/build/eco/src/rtl/tdi_merge.sv
@@ -201,11 +201,13 @@
   // holds the clip off and every capture sees the base that the test patterns expect.
   logic                         weight_clip;
   logic                         blend_clip;
+  logic                         late_clip;
 
   always_ff @(posedge clk) begin
     weight_clip <= partial_short_flag & ~partial_mask & ~scan_mode;
     blend_clip  <= weight_clip;
-    linear_clip <= blend_clip;
+    late_clip   <= blend_clip;
+    linear_clip <= late_clip;
   end
 
   // GAIN AND WEIGHT SUMS
