// Merge of the long and short sums of a completed object line into one linear value.
module tdi_merge
  import tdi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_core_n,
  input  logic                                  scan_mode,

  // BEAT FROM STEERING
  input  logic [4:0]                            line_index,
  input  logic                                  pixel,
  input  logic                                  first_pixel,
  input  logic                                  new_line,
  input  logic                                  new_line_set,  // active set of that line

  // SUMS AND CALIBRATION
  input  logic [SUM_PORTS-1:0][WORD_BITS-1:0]   sum_word,
  input  logic                                  half,
  input  logic [63:0]                           cal_rsp_data,

  // KNEES OF BOTH ACTIVE SETS
  input  logic [1:0][KNEE_BITS-1:0]             knee_low,
  input  logic [1:0][KNEE_BITS-1:0]             knee_high,
  input  logic [1:0][RECIP_BITS-1:0]            reciprocal,

  output logic [LINEAR_BITS-1:0]                linear,
  output logic                                  linear_pixel,
  output logic                                  linear_first_pixel,
  output logic                                  linear_new_line,
  output logic                                  linear_set,
  output logic                                  linear_mask,
  output logic                                  linear_clip
);

  localparam int  WEIGHT_BITS = RECIP_BITS;
  localparam int  PRODUCT_BITS = SUM_BITS + 8;
  localparam int  SPLIT       = 9;
  localparam int  HIGH_BITS   = RECIP_BITS - SPLIT;
  localparam logic [LINEAR_BITS-1:0] LINEAR_MAX = '1;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_ONE = WEIGHT_BITS'(1 << 16);
  localparam int  MASK_BIT    = 16 + DARK_BITS;  // column mask, above the dark offset

  // BEAT DELAY TO THE SUM STAGE
  // The line index is taken in the input cycle and the flags one cycle later.
  logic [4:0][4:0] index_delay;
  logic [4:0]      sum_index;
  logic [3:0]      sum_pixel;
  logic [3:0]      sum_first_pixel;
  logic [3:0]      sum_new_line;

  always_ff @(posedge clk) begin
    index_delay <= {index_delay[3:0], line_index};
  end

  assign sum_index = index_delay[4];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sum_pixel       <= '0;
      sum_first_pixel <= '0;
      sum_new_line    <= '0;
    end else begin
      sum_pixel       <= {sum_pixel[2:0], pixel};
      sum_first_pixel <= {sum_first_pixel[2:0], first_pixel};
      sum_new_line    <= {sum_new_line[2:0], new_line};
    end
  end

  // SET NUMBER
  // The set number travels beside the new-line flag, so that each stage that copies a knee
  // or the curve takes its own line's set.
  logic [9:0] set_delay;

  always_ff @(posedge clk) begin
    set_delay <= {set_delay[8:0], new_line_set};
  end

  assign linear_set = set_delay[9];

  // OPERAND SELECT
  // Object line t - 31 sits in long slot t + 1 and short slot (t + 1) mod 4.
  logic [4:0]                   merge_slot;
  logic [$clog2(LONG_PORTS)-1:0] long_port;
  logic [$clog2(SUM_PORTS)-1:0] short_port;
  logic [$clog2(WORD_BITS)-1:0] field_offset;
  logic [FIELD_BITS-1:0]        long_field;
  logic [FIELD_BITS-1:0]        short_field;
  logic [63:0]                  cal_word;
  logic [31:0]                  cal_half;
  logic [DARK_BITS-1:0]         dark;

  assign merge_slot   = sum_index + 5'd1;
  assign long_port    = merge_slot[4:1];
  assign short_port   = $clog2(SUM_PORTS)'(LONG_PORTS) + {4'd0, merge_slot[1]};
  assign field_offset = (half ? 6'(HALF_BITS) : 6'd0) + (merge_slot[0] ? 6'(FIELD_BITS) : 6'd0);
  assign long_field   = sum_word[long_port][field_offset +: FIELD_BITS];
  assign short_field  = sum_word[short_port][field_offset +: FIELD_BITS];

  always_ff @(posedge clk) begin
    cal_word <= cal_rsp_data;
  end

  assign cal_half = half ? cal_word[63:32] : cal_word[31:0];
  assign dark     = cal_half[16 +: DARK_BITS];

  // COLUMN MASK
  // The mask of the word that the beat read travels beside the beat's flags, without a
  // reset, as the gain and dark offset do.
  logic                         collect_mask;
  logic                         offset_mask;
  logic                         partial_mask;
  logic                         weight_mask;
  logic                         blend_mask;

  always_ff @(posedge clk) begin
    collect_mask <= cal_half[MASK_BIT];
    offset_mask  <= collect_mask;
    partial_mask <= offset_mask;
    weight_mask  <= partial_mask;
    blend_mask   <= weight_mask;
    linear_mask  <= blend_mask;
  end

  // COLLECT
  // Each stage that reads a knee keeps its own copy, loaded when the first header beat
  // of a line passes, so that the last beats of one line and the first of the next
  // never mix two sets.
  logic                         collect_pixel;
  logic                         collect_first_pixel;
  logic                         collect_new_line;
  logic [FIELD_BITS-1:0]        collect_long;
  logic [FIELD_BITS-1:0]        collect_short;
  logic [GAIN_BITS-1:0]         collect_gain;
  logic [DARK_BITS-1:0]         collect_dark;
  logic [DARK_BITS+2:0]         collect_dark_seven;   // 7D, shifted by two for 28D
  logic [KNEE_BITS-1:0]         line_knee_low;
  logic [KNEE_BITS-1:0]         line_knee_high;

  always_ff @(posedge clk) begin
    collect_long       <= long_field;
    collect_short      <= short_field;
    collect_gain       <= cal_half[GAIN_BITS-1:0];
    collect_dark       <= dark;
    collect_dark_seven <= (DARK_BITS+3)'(dark * 7);
    if (sum_new_line[3]) begin
      line_knee_low  <= knee_low[set_delay[3]];
      line_knee_high <= knee_high[set_delay[3]];
    end
  end

  // DARK OFFSET AND KNEE COMPARE
  logic [SUM_BITS-1:0]          long_offset;
  logic [SUM_BITS-1:0]          short_offset;
  logic [SUM_BITS-1:0]          long_dark;
  logic [SUM_BITS-1:0]          short_dark;
  logic                         offset_pixel;
  logic                         offset_first_pixel;
  logic                         offset_new_line;
  logic [SUM_BITS-1:0]          offset_long;
  logic [SUM_BITS-1:0]          offset_short;
  logic [SUM_BITS-1:0]          offset_excess;
  logic                         offset_short_flag;
  logic                         offset_above;
  logic                         offset_below;
  logic [GAIN_BITS-1:0]         offset_gain;
  logic [RECIP_BITS-1:0]        line_reciprocal;

  assign long_offset  = SUM_BITS'({collect_dark_seven, 2'b00});
  assign short_offset = SUM_BITS'({collect_dark, 2'b00});
  assign long_dark    = (collect_long[SUM_BITS-1:0] > long_offset) ? collect_long[SUM_BITS-1:0] - long_offset : '0;
  assign short_dark   = (collect_short[SUM_BITS-1:0] > short_offset) ? collect_short[SUM_BITS-1:0] - short_offset : '0;

  always_ff @(posedge clk) begin
    offset_long       <= long_dark;
    offset_short      <= short_dark;
    offset_excess     <= long_dark - line_knee_low;
    offset_short_flag <= collect_short[SUM_BITS];
    offset_above      <= collect_long[SUM_BITS] | (long_dark >= line_knee_high);
    offset_below      <= long_dark <= line_knee_low;
    offset_gain       <= collect_gain;
    if (collect_new_line) begin
      line_reciprocal <= reciprocal[set_delay[4]];
    end
  end

  // GAIN AND WEIGHT PRODUCTS
  // Every product is split at bit 8 or 9 of one operand and the halves are added a
  // stage later, so no stage holds a whole multiplier.
  logic                         partial_pixel;
  logic                         partial_first_pixel;
  logic                         partial_new_line;
  logic [SUM_BITS-1:0]          partial_long;
  logic                         partial_short_flag;
  logic                         partial_above;
  logic                         partial_below;
  logic [PRODUCT_BITS-1:0]      gain_low;
  logic [PRODUCT_BITS-1:0]      gain_high;
  logic [PRODUCT_BITS:0]        weight_low;
  logic [PRODUCT_BITS-1:0]      weight_high;

  always_ff @(posedge clk) begin
    gain_low           <= offset_short * offset_gain[7:0];
    gain_high          <= offset_short * offset_gain[15:8];
    weight_low         <= offset_excess * line_reciprocal[SPLIT-1:0];
    weight_high        <= offset_excess * line_reciprocal[RECIP_BITS-1:SPLIT];
    partial_long       <= offset_long;
    partial_short_flag <= offset_short_flag;
    partial_above      <= offset_above;
    partial_below      <= offset_below;
  end

  // SHORT SUM CLIP
  // Scan mode holds the clip off, because the interface promises no clipped code from a pixel
  // merged under scan_mode.
  logic                         weight_clip;
  logic                         blend_clip;

  always_ff @(posedge clk) begin
    weight_clip <= partial_short_flag & ~partial_mask & ~scan_mode;
    blend_clip  <= weight_clip;
    linear_clip <= blend_clip;
  end

  // GAIN AND WEIGHT SUMS
  logic [PRODUCT_BITS:0]        scaled;
  logic [SUM_BITS+RECIP_BITS:0] weight_full;
  logic                         weight_pixel;
  logic                         weight_first_pixel;
  logic                         weight_new_line;
  logic [LINEAR_BITS-1:0]       weight_short;
  logic [WEIGHT_BITS-1:0]       weight;
  logic [WEIGHT_BITS-1:0]       weight_rest;
  logic [SUM_BITS-1:0]          weight_long;
  logic                         weight_above;
  logic                         weight_below;

  assign scaled      = (PRODUCT_BITS+1)'(gain_high) + (PRODUCT_BITS+1)'(gain_low >> 8);
  assign weight_full = (SUM_BITS+RECIP_BITS+1)'(weight_low) + ((SUM_BITS+RECIP_BITS+1)'(weight_high) << SPLIT);

  always_ff @(posedge clk) begin
    if (partial_short_flag || scaled > (PRODUCT_BITS+1)'(LINEAR_MAX)) begin
      weight_short <= LINEAR_MAX;
    end else begin
      weight_short <= scaled[LINEAR_BITS-1:0];
    end
    if (weight_full > (SUM_BITS+RECIP_BITS+1)'(WEIGHT_ONE)) begin
      weight      <= WEIGHT_ONE;
      weight_rest <= '0;
    end else begin
      weight      <= weight_full[WEIGHT_BITS-1:0];
      weight_rest <= WEIGHT_ONE - weight_full[WEIGHT_BITS-1:0];
    end
    weight_long  <= partial_long;
    weight_above <= partial_above;
    weight_below <= partial_below;
  end

  // BLEND PRODUCTS
  logic                         blend_pixel;
  logic                         blend_first_pixel;
  logic                         blend_new_line;
  logic [SUM_BITS+SPLIT-1:0]    long_low;
  logic [SUM_BITS+HIGH_BITS-1:0] long_high;
  logic [LINEAR_BITS+SPLIT-1:0] short_low;
  logic [LINEAR_BITS+HIGH_BITS-1:0] short_high;
  logic [LINEAR_BITS-1:0]       blend_short;
  logic [SUM_BITS-1:0]          blend_long;
  logic                         blend_above;
  logic                         blend_below;

  always_ff @(posedge clk) begin
    long_low    <= weight_long * weight_rest[SPLIT-1:0];
    long_high   <= weight_long * weight_rest[WEIGHT_BITS-1:SPLIT];
    short_low   <= weight_short * weight[SPLIT-1:0];
    short_high  <= weight_short * weight[WEIGHT_BITS-1:SPLIT];
    blend_short <= weight_short;
    blend_long  <= weight_long;
    blend_above <= weight_above;
    blend_below <= weight_below;
  end

  // BLEND SUM AND RULE SELECT
  localparam int MIX_BITS = LINEAR_BITS + WEIGHT_BITS + 2;

  logic [MIX_BITS-1:0]          mix;
  logic [MIX_BITS-17:0]         mix_scaled;

  assign mix        = MIX_BITS'(long_low) + MIX_BITS'(short_low) + ((MIX_BITS'(long_high) + MIX_BITS'(short_high)) << SPLIT);
  assign mix_scaled = mix[MIX_BITS-1:16];

  always_ff @(posedge clk) begin
    if (blend_above) begin
      linear <= blend_short;
    end else if (blend_below) begin
      linear <= LINEAR_BITS'(blend_long);
    end else if (mix_scaled > (MIX_BITS-16)'(LINEAR_MAX)) begin
      linear <= LINEAR_MAX;
    end else begin
      linear <= mix_scaled[LINEAR_BITS-1:0];
    end
  end

  // BEAT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      collect_pixel       <= 1'b0;
      collect_first_pixel <= 1'b0;
      collect_new_line    <= 1'b0;
      offset_pixel        <= 1'b0;
      offset_first_pixel  <= 1'b0;
      offset_new_line     <= 1'b0;
      partial_pixel       <= 1'b0;
      partial_first_pixel <= 1'b0;
      partial_new_line    <= 1'b0;
      weight_pixel        <= 1'b0;
      weight_first_pixel  <= 1'b0;
      weight_new_line     <= 1'b0;
      blend_pixel         <= 1'b0;
      blend_first_pixel   <= 1'b0;
      blend_new_line      <= 1'b0;
      linear_pixel        <= 1'b0;
      linear_first_pixel  <= 1'b0;
      linear_new_line     <= 1'b0;
    end else begin
      collect_pixel       <= sum_pixel[3];
      collect_first_pixel <= sum_first_pixel[3];
      collect_new_line    <= sum_new_line[3];
      offset_pixel        <= collect_pixel;
      offset_first_pixel  <= collect_first_pixel;
      offset_new_line     <= collect_new_line;
      partial_pixel       <= offset_pixel;
      partial_first_pixel <= offset_first_pixel;
      partial_new_line    <= offset_new_line;
      weight_pixel        <= partial_pixel;
      weight_first_pixel  <= partial_first_pixel;
      weight_new_line     <= partial_new_line;
      blend_pixel         <= weight_pixel;
      blend_first_pixel   <= weight_first_pixel;
      blend_new_line      <= weight_new_line;
      linear_pixel        <= blend_pixel;
      linear_first_pixel  <= blend_first_pixel;
      linear_new_line     <= blend_new_line;
    end
  end

endmodule
