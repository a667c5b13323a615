--- a/rtl/tdi_compander.sv
+++ b/rtl/tdi_compander.sv
@@ -9,6 +9,7 @@
   input  logic                                  linear_pixel,
   input  logic                                  linear_first_pixel,
   input  logic                                  linear_new_line,
+  input  logic                                  linear_mask,
 
   // CURVE OF THE NEWEST LINE
   input  logic [SEGMENTS-1:0][LINEAR_BITS-1:0]  segment_start,
@@ -56,9 +57,13 @@
   logic [LINEAR_BITS-1:0] select_start;
   logic [BASE_BITS-1:0]   select_base;
   logic [SLOPE_BITS-1:0]  select_slope;
+  logic                   select_mask;
 
+  // A masked beat enters with a linear value of 0 and later a base of 0, so that its
+  // distance, products and pixel are 0 whatever the segment.
   always_ff @(posedge clk) begin
-    select_linear <= linear;
+    select_linear <= linear_mask ? '0 : linear;
+    select_mask   <= linear_mask;
     select_start  <= line_start[segment];
     select_base   <= line_base[segment];
     select_slope  <= line_slope[segment];
@@ -75,7 +80,7 @@
     end else begin
       distance <= '0;
     end
-    distance_base  <= select_base;
+    distance_base  <= select_mask ? '0 : select_base;
     distance_slope <= select_slope;
   end
 
--- a/rtl/tdi_merge.sv
+++ b/rtl/tdi_merge.sv
@@ -24,7 +24,8 @@
   output logic [LINEAR_BITS-1:0]                linear,
   output logic                                  linear_pixel,
   output logic                                  linear_first_pixel,
-  output logic                                  linear_new_line
+  output logic                                  linear_new_line,
+  output logic                                  linear_mask
 );
 
   localparam int  WEIGHT_BITS = RECIP_BITS;
@@ -33,6 +34,7 @@
   localparam int  HIGH_BITS   = RECIP_BITS - SPLIT;
   localparam logic [LINEAR_BITS-1:0] LINEAR_MAX = '1;
   localparam logic [WEIGHT_BITS-1:0] WEIGHT_ONE = WEIGHT_BITS'(1 << 16);
+  localparam int  MASK_BIT    = 16 + DARK_BITS;  // column mask, above the dark offset
 
   // BEAT DELAY TO THE SUM STAGE
   // The line index is taken in the input cycle and the flags one cycle later.
@@ -86,6 +88,24 @@
   assign cal_half = half ? cal_word[63:32] : cal_word[31:0];
   assign dark     = cal_half[16 +: DARK_BITS];
 
+  // COLUMN MASK
+  // The mask of the word that the beat read travels beside the beat's flags, without a
+  // reset, as the gain and dark offset do.
+  logic                         collect_mask;
+  logic                         offset_mask;
+  logic                         partial_mask;
+  logic                         weight_mask;
+  logic                         blend_mask;
+
+  always_ff @(posedge clk) begin
+    collect_mask <= cal_half[MASK_BIT];
+    offset_mask  <= collect_mask;
+    partial_mask <= offset_mask;
+    weight_mask  <= partial_mask;
+    blend_mask   <= weight_mask;
+    linear_mask  <= blend_mask;
+  end
+
   // COLLECT
   // Each stage that reads a knee keeps its own copy, loaded when the first header beat
   // of a line passes, so that the last beats of one line and the first of the next
--- a/rtl/tdi_slice.sv
+++ b/rtl/tdi_slice.sv
@@ -188,6 +188,7 @@
   logic                   linear_pixel;
   logic                   linear_first_pixel;
   logic                   linear_new_line;
+  logic                   linear_mask;
 
   tdi_merge u_merge (
     .clk                (clk_core),
@@ -205,7 +206,8 @@
     .linear             (linear),
     .linear_pixel       (linear_pixel),
     .linear_first_pixel (linear_first_pixel),
-    .linear_new_line    (linear_new_line)
+    .linear_new_line    (linear_new_line),
+    .linear_mask        (linear_mask)
   );
 
   // COMPANDER
@@ -216,6 +218,7 @@
     .linear_pixel       (linear_pixel),
     .linear_first_pixel (linear_first_pixel),
     .linear_new_line    (linear_new_line),
+    .linear_mask        (linear_mask),
     .segment_start      (segment_start),
     .segment_base       (segment_base),
     .segment_slope      (segment_slope),
