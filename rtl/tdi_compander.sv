// Piecewise-linear compander from the linear value to a 12-bit pixel.
module tdi_compander
  import tdi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_core_n,

  input  logic [LINEAR_BITS-1:0]                linear,
  input  logic                                  linear_pixel,
  input  logic                                  linear_first_pixel,
  input  logic                                  linear_new_line,
  input  logic                                  linear_set,
  input  logic                                  linear_mask,
  input  logic                                  linear_clip,

  // CURVES OF BOTH ACTIVE SETS
  input  logic [1:0][SEGMENTS-1:0][LINEAR_BITS-1:0]  segment_start,
  input  logic [1:0][SEGMENTS-1:0][BASE_BITS-1:0]    segment_base,
  input  logic [1:0][SEGMENTS-1:0][SLOPE_BITS-1:0]   segment_slope,

  output logic                                  pix_valid,
  output logic                                  pix_sol,
  output logic [PIXEL_BITS-1:0]                 pix_data
);

  localparam int SLOPE_FRACTION = 14;
  localparam int SLOPE_HALF     = SLOPE_BITS / 2;
  localparam int PRODUCT_BITS   = LINEAR_BITS + SLOPE_HALF;
  localparam int SCALED_BITS    = LINEAR_BITS + SLOPE_BITS - SLOPE_FRACTION;
  localparam logic [PIXEL_BITS-1:0] PIXEL_MAX = '1;

  // CURVE FOR THIS LINE
  logic [SEGMENTS-1:0][LINEAR_BITS-1:0] line_start;
  logic [SEGMENTS-1:0][BASE_BITS-1:0]   line_base;
  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]  line_slope;

  always_ff @(posedge clk) begin
    if (linear_new_line) begin
      line_start <= segment_start[linear_set];
      line_base  <= segment_base[linear_set];
      line_slope <= segment_slope[linear_set];
    end
  end

  // SEGMENT SELECT
  // Knees need not be sorted, so the highest segment whose knee is reached wins.
  logic [$clog2(SEGMENTS)-1:0] segment;

  always_comb begin
    segment = '0;
    for (int i = 1; i < SEGMENTS; i++) begin
      if (linear >= line_start[i]) begin
        segment = $clog2(SEGMENTS)'(i);
      end
    end
  end

  logic [LINEAR_BITS-1:0] select_linear;
  logic [LINEAR_BITS-1:0] select_start;
  logic [BASE_BITS-1:0]   select_base;
  logic [SLOPE_BITS-1:0]  select_slope;
  logic                   select_mask;
  logic                   select_clip;

  // A masked beat enters with a linear value of 0 and later a base of 0, so that its
  // distance, products and pixel are 0 whatever the segment.
  always_ff @(posedge clk) begin
    select_linear <= linear_mask ? '0 : linear;
    select_mask   <= linear_mask;
    select_clip   <= linear_clip;
    select_start  <= line_start[segment];
    select_base   <= line_base[segment];
    select_slope  <= line_slope[segment];
  end

  // DISTANCE FROM KNEE
  logic [LINEAR_BITS-1:0] distance;
  logic [BASE_BITS-1:0]   distance_base;
  logic [SLOPE_BITS-1:0]  distance_slope;

  always_ff @(posedge clk) begin
    if (select_linear > select_start) begin
      distance <= select_linear - select_start;
    end else begin
      distance <= '0;
    end
    // A clipped beat takes a base of 4095, so the last add and its limit give 4095.
    distance_base  <= (select_mask ? '0 : select_base) | {BASE_BITS{select_clip}};
    distance_slope <= select_slope;
  end

  // SLOPE PRODUCTS
  logic [PRODUCT_BITS-1:0] slope_low;
  logic [PRODUCT_BITS-1:0] slope_high;
  logic [BASE_BITS-1:0]    product_base;

  always_ff @(posedge clk) begin
    slope_low    <= distance * distance_slope[SLOPE_HALF-1:0];
    slope_high   <= distance * distance_slope[SLOPE_BITS-1:SLOPE_HALF];
    product_base <= distance_base;
  end

  // PIXEL
  logic [LINEAR_BITS+SLOPE_BITS-1:0] product;
  logic [SCALED_BITS-1:0]            scaled;
  logic [SCALED_BITS:0]              value;

  assign product = (LINEAR_BITS+SLOPE_BITS)'(slope_low) + ((LINEAR_BITS+SLOPE_BITS)'(slope_high) << SLOPE_HALF);
  assign scaled  = product[LINEAR_BITS+SLOPE_BITS-1:SLOPE_FRACTION];
  assign value   = (SCALED_BITS+1)'(product_base) + (SCALED_BITS+1)'(scaled);

  always_ff @(posedge clk) begin
    if (value > (SCALED_BITS+1)'(PIXEL_MAX)) begin
      pix_data <= PIXEL_MAX;
    end else begin
      pix_data <= value[PIXEL_BITS-1:0];
    end
  end

  // BEAT FLAGS
  logic select_pixel;
  logic select_first_pixel;
  logic distance_pixel;
  logic distance_first_pixel;
  logic product_pixel;
  logic product_first_pixel;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      select_pixel         <= 1'b0;
      select_first_pixel   <= 1'b0;
      distance_pixel       <= 1'b0;
      distance_first_pixel <= 1'b0;
      product_pixel        <= 1'b0;
      product_first_pixel  <= 1'b0;
      pix_valid            <= 1'b0;
      pix_sol              <= 1'b0;
    end else begin
      select_pixel         <= linear_pixel;
      select_first_pixel   <= linear_first_pixel;
      distance_pixel       <= select_pixel;
      distance_first_pixel <= select_first_pixel;
      product_pixel        <= distance_pixel;
      product_first_pixel  <= distance_first_pixel;
      pix_valid            <= product_pixel;
      pix_sol              <= product_first_pixel;
    end
  end

endmodule
