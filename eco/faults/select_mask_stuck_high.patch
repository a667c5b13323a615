deliberate test bug: select_mask is stuck at 1, so every pixel loses its segment base

--- a/build/eco/src/rtl/tdi_compander.sv
+++ b/build/eco/src/rtl/tdi_compander.sv
@@ -65,7 +65,7 @@
   // distance, products and pixel are 0 whatever the segment.
   always_ff @(posedge clk) begin
     select_linear <= linear_mask ? '0 : linear;
-    select_mask   <= linear_mask;
+    select_mask   <= 1'b1;
     select_clip   <= linear_clip;
     select_start  <= line_start[segment];
     select_base   <= line_base[segment];
