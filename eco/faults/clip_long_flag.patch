deliberate test bug: the clip is taken from the long sum's saturation flag in place of the short sum's

--- a/build/eco/src/rtl/tdi_merge.sv
+++ b/build/eco/src/rtl/tdi_merge.sv
@@ -147,6 +147,7 @@
   logic [SUM_BITS-1:0]          offset_short;
   logic [SUM_BITS-1:0]          offset_excess;
   logic                         offset_short_flag;
+  logic                         offset_long_flag;
   logic                         offset_above;
   logic                         offset_below;
   logic [GAIN_BITS-1:0]         offset_gain;
@@ -162,6 +163,7 @@
     offset_short      <= short_dark;
     offset_excess     <= long_dark - line_knee_low;
     offset_short_flag <= collect_short[SUM_BITS];
+    offset_long_flag  <= collect_long[SUM_BITS];
     offset_above      <= collect_long[SUM_BITS] | (long_dark >= line_knee_high);
     offset_below      <= long_dark <= line_knee_low;
     offset_gain       <= collect_gain;
@@ -178,6 +180,7 @@
   logic                         partial_new_line;
   logic [SUM_BITS-1:0]          partial_long;
   logic                         partial_short_flag;
+  logic                         partial_long_flag;
   logic                         partial_above;
   logic                         partial_below;
   logic [PRODUCT_BITS-1:0]      gain_low;
@@ -192,6 +195,7 @@
     weight_high        <= offset_excess * line_reciprocal[RECIP_BITS-1:SPLIT];
     partial_long       <= offset_long;
     partial_short_flag <= offset_short_flag;
+    partial_long_flag  <= offset_long_flag;
     partial_above      <= offset_above;
     partial_below      <= offset_below;
   end
@@ -203,7 +207,7 @@
   logic                         blend_clip;
 
   always_ff @(posedge clk) begin
-    weight_clip <= partial_short_flag & ~partial_mask & ~scan_mode;
+    weight_clip <= partial_long_flag & ~partial_mask & ~scan_mode;
     blend_clip  <= weight_clip;
     linear_clip <= blend_clip;
   end
