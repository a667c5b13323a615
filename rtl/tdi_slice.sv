// Hardened 512-column slice of the TDI combiner.
module tdi_slice
  import tdi_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  // SAMPLE BUS
  input  logic                          samp_valid,
  input  logic                          samp_hdr,
  input  logic                          samp_block,
  input  logic [COLUMN_BITS-1:0]        samp_column,
  input  logic [SAMPLE_BITS*LANES-1:0]  samp_data,

  // LINE TIMING
  input  logic                          line_start,
  input  logic [4:0]                    line_index,

  // DECODER CHANNEL
  output logic                          hdr_valid,
  output logic [PACKET_BITS-1:0]        hdr_packet,
  input  logic                          cfg_valid,
  input  logic [3:0]                    cfg_opcode,
  input  logic [63:0]                   cfg_payload,

  // CALIBRATION
  output logic                          cal_req_valid,
  output logic [7:0]                    cal_req_address,
  input  logic [63:0]                   cal_rsp_data,

  // PIXELS AND STATUS
  output logic                          pix_valid,
  output logic                          pix_sol,
  output logic [PIXEL_BITS-1:0]         pix_data,
  output logic                          status_line_error,
  output logic                          status_count_error,

  // SCAN
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out
);

  // INPUT REGISTER
  logic                          beat_valid;
  logic                          beat_header;
  logic                          beat_block;
  logic [COLUMN_BITS-1:0]        beat_column;
  logic [SAMPLE_BITS*LANES-1:0]  beat_data;
  logic                          start_valid;
  logic [4:0]                    start_index;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid  <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      beat_valid  <= samp_valid;
      start_valid <= line_start;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_header <= samp_hdr;
    beat_block  <= samp_block;
    beat_column <= samp_column;
    beat_data   <= samp_data;
    start_index <= line_index;
  end

  // LINE CONTROL
  logic       beat_add;
  logic       beat_completes;
  logic [4:0] beat_line;
  logic       beat_pixel;
  logic       beat_first_pixel;
  logic       beat_new_line;
  logic       snapshot;

  tdi_line_control u_line_control (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .valid              (beat_valid),
    .header             (beat_header),
    .block              (beat_block),
    .column             (beat_column),
    .packet             (beat_data[PACKET_BITS-1:0]),
    .line_start         (start_valid),
    .start_index        (start_index),
    .add                (beat_add),
    .completes          (beat_completes),
    .line_index         (beat_line),
    .pixel              (beat_pixel),
    .first_pixel        (beat_first_pixel),
    .new_line           (beat_new_line),
    .snapshot           (snapshot),
    .hdr_valid          (hdr_valid),
    .hdr_packet         (hdr_packet),
    .cal_req_valid      (cal_req_valid),
    .cal_req_address    (cal_req_address),
    .status_line_error  (status_line_error),
    .status_count_error (status_count_error)
  );

  // STEERING
  logic [SUM_PORTS-1:0]                       port_access;
  logic [SUM_PORTS-1:0][1:0]                  port_update;
  logic [SUM_PORTS-1:0][1:0]                  port_first;
  logic [SUM_PORTS-1:0][1:0][SAMPLE_BITS-1:0] port_sample;
  logic [COLUMN_BITS-1:0]                     access_column;

  tdi_steering u_steering (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .data          (beat_data),
    .block         (beat_block),
    .column        (beat_column),
    .add           (beat_add),
    .completes     (beat_completes),
    .line_index    (beat_line),
    .access        (port_access),
    .update        (port_update),
    .first         (port_first),
    .sample        (port_sample),
    .access_column (access_column)
  );

  // SUM PORTS
  logic                                 read_select;
  logic                                 add_half;
  logic [COLUMN_BITS-1:0]               sum_column;
  logic [4:1]                           word_match;
  logic [SUM_PORTS-1:0][WORD_BITS-1:0]  sum_word;

  tdi_forward u_forward (
    .clk         (clk_core),
    .column      (access_column),
    .read_select (read_select),
    .half        (add_half),
    .sum_column  (sum_column),
    .word_match  (word_match)
  );

  for (genvar p = 0; p < SUM_PORTS; p++) begin : g_port
    tdi_sum_port u_port (
      .clk         (clk_core),
      .rst_core_n  (rst_core_n),
      .scan_mode   (scan_mode),
      .access      (port_access[p]),
      .update      (port_update[p]),
      .first       (port_first[p]),
      .sample      (port_sample[p]),
      .column      (access_column),
      .read_select (read_select),
      .half        (add_half),
      .sum_column  (sum_column),
      .word_match  (word_match),
      .sum_word    (sum_word[p])
    );
  end

  // KNEES AND CURVE
  logic                                       newest_set;
  logic [1:0][KNEE_BITS-1:0]                  knee_low;
  logic [1:0][KNEE_BITS-1:0]                  knee_high;
  logic [1:0][RECIP_BITS-1:0]                 reciprocal;
  logic [1:0][SEGMENTS-1:0][LINEAR_BITS-1:0]  segment_start;
  logic [1:0][SEGMENTS-1:0][BASE_BITS-1:0]    segment_base;
  logic [1:0][SEGMENTS-1:0][SLOPE_BITS-1:0]   segment_slope;

  tdi_knee_config u_knee_config (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .cfg_valid     (cfg_valid),
    .cfg_opcode    (cfg_opcode),
    .cfg_payload   (cfg_payload),
    .snapshot      (snapshot),
    .newest_set    (newest_set),
    .knee_low      (knee_low),
    .knee_high     (knee_high),
    .reciprocal    (reciprocal),
    .segment_start (segment_start),
    .segment_base  (segment_base),
    .segment_slope (segment_slope)
  );

  // MERGE
  logic [LINEAR_BITS-1:0] linear;
  logic                   linear_pixel;
  logic                   linear_first_pixel;
  logic                   linear_new_line;
  logic                   linear_set;
  logic                   linear_mask;
  logic                   linear_clip;

  tdi_merge u_merge (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_mode          (scan_mode),
    .line_index         (beat_line),
    .pixel              (beat_pixel),
    .first_pixel        (beat_first_pixel),
    .new_line           (beat_new_line),
    .new_line_set       (newest_set),
    .sum_word           (sum_word),
    .half               (sum_column[0]),
    .cal_rsp_data       (cal_rsp_data),
    .knee_low           (knee_low),
    .knee_high          (knee_high),
    .reciprocal         (reciprocal),
    .linear             (linear),
    .linear_pixel       (linear_pixel),
    .linear_first_pixel (linear_first_pixel),
    .linear_new_line    (linear_new_line),
    .linear_set         (linear_set),
    .linear_mask        (linear_mask),
    .linear_clip        (linear_clip)
  );

  // COMPANDER
  tdi_compander u_compander (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .linear             (linear),
    .linear_pixel       (linear_pixel),
    .linear_first_pixel (linear_first_pixel),
    .linear_new_line    (linear_new_line),
    .linear_set         (linear_set),
    .linear_mask        (linear_mask),
    .linear_clip        (linear_clip),
    .segment_start      (segment_start),
    .segment_base       (segment_base),
    .segment_slope      (segment_slope),
    .pix_valid          (pix_valid),
    .pix_sol            (pix_sol),
    .pix_data           (pix_data)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule
