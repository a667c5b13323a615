// Top level of the TDI combiner with its four slices and the band above them.
module heather_tdi
  import tdi_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_link,
  input  logic                         rst_core_n,
  input  logic                         rst_link_n,

  input  logic                         samp0_valid,
  input  logic                         samp0_hdr,
  input  logic                         samp0_block,
  input  logic [COLUMN_BITS-1:0]       samp0_column,
  input  logic [SAMPLE_BITS*LANES-1:0] samp0_data,

  input  logic                         samp1_valid,
  input  logic                         samp1_hdr,
  input  logic                         samp1_block,
  input  logic [COLUMN_BITS-1:0]       samp1_column,
  input  logic [SAMPLE_BITS*LANES-1:0] samp1_data,

  input  logic                         samp2_valid,
  input  logic                         samp2_hdr,
  input  logic                         samp2_block,
  input  logic [COLUMN_BITS-1:0]       samp2_column,
  input  logic [SAMPLE_BITS*LANES-1:0] samp2_data,

  input  logic                         samp3_valid,
  input  logic                         samp3_hdr,
  input  logic                         samp3_block,
  input  logic [COLUMN_BITS-1:0]       samp3_column,
  input  logic [SAMPLE_BITS*LANES-1:0] samp3_data,

  input  logic                         line_strobe,

  output logic                         pix_valid,
  output logic                         pix_sol,
  output logic [95:0]                  pix_data,

  output logic                         status_line_error,
  output logic                         status_count_error,
  output logic                         status_fifo_overflow,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SLICES = 4;

  // A beat on samp_* shows on the slice's hdr_* or cal_req_* ports this many
  // cycles later. The calibration queue and the line timing are aligned to them.
  localparam int HEADER_DELAY       = 2;
  localparam int CAL_REQUEST_DELAY  = 2;
  localparam int LINE_START_LATENCY = 7;  // line_strobe to line_start

  logic [SLICES-1:0] region_reset_n;
  logic              link_reset_n;

  logic [SLICES-1:0]                   line_start;
  logic [SLICES-1:0][4:0]              line_index;
  logic                                strobe_error;

  logic [SLICES-1:0]                   hdr_valid;
  logic [PACKET_BITS-1:0]              hdr_packet [SLICES];
  logic [SLICES-1:0]                   cfg_valid;
  logic [3:0]                          cfg_opcode [SLICES];
  logic [63:0]                         cfg_payload [SLICES];
  logic [SLICES-1:0]                   cal_valid;
  logic [7:0]                          cal_pair [SLICES];
  logic [3:0]                          status_clear [SLICES];
  logic [SLICES-1:0]                   cal_req_valid;
  logic [7:0]                          cal_req_address [SLICES];
  logic [63:0]                         cal_rsp_data [SLICES];

  logic [SLICES-1:0]                   slice_pix_valid;
  logic [SLICES-1:0]                   slice_pix_sol;
  logic [SLICES-1:0][PIXEL_BITS-1:0]   slice_pix_data;
  logic [SLICES-1:0]                   slice_line_error;
  logic [SLICES-1:0]                   slice_count_error;

  logic                                word_valid;
  logic                                word_sol;
  logic [95:0]                         word_data;
  logic                                fifo_overflow;

  // RESETS
  tdi_reset_control u_reset_control (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .scan_mode      (scan_mode),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .region_reset_n (region_reset_n),
    .link_reset_n   (link_reset_n)
  );

  // LINE TIMING
  tdi_line_timing #(
    .HEADER_DELAY       (HEADER_DELAY),
    .LINE_START_LATENCY (LINE_START_LATENCY)
  ) u_line_timing (
    .clk          (clk_core),
    .reset_n      (region_reset_n[0]),
    .line_strobe  (line_strobe),
    .header_valid (hdr_valid[0]),
    .sample_valid (cal_req_valid[0]),
    .line_start   (line_start),
    .line_index   (line_index),
    .line_error   (strobe_error)
  );

  // SLICES
  tdi_slice u_slice0 (
    .clk_core           (clk_core),
    .rst_core_n         (region_reset_n[0]),
    .samp_valid         (samp0_valid),
    .samp_hdr           (samp0_hdr),
    .samp_block         (samp0_block),
    .samp_column        (samp0_column),
    .samp_data          (samp0_data),
    .line_start         (line_start[0]),
    .line_index         (line_index[0]),
    .hdr_valid          (hdr_valid[0]),
    .hdr_packet         (hdr_packet[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_opcode         (cfg_opcode[0]),
    .cfg_payload        (cfg_payload[0]),
    .cal_req_valid      (cal_req_valid[0]),
    .cal_req_address    (cal_req_address[0]),
    .cal_rsp_data       (cal_rsp_data[0]),
    .pix_valid          (slice_pix_valid[0]),
    .pix_sol            (slice_pix_sol[0]),
    .pix_data           (slice_pix_data[0]),
    .status_line_error  (slice_line_error[0]),
    .status_count_error (slice_count_error[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  tdi_slice u_slice1 (
    .clk_core           (clk_core),
    .rst_core_n         (region_reset_n[1]),
    .samp_valid         (samp1_valid),
    .samp_hdr           (samp1_hdr),
    .samp_block         (samp1_block),
    .samp_column        (samp1_column),
    .samp_data          (samp1_data),
    .line_start         (line_start[1]),
    .line_index         (line_index[1]),
    .hdr_valid          (hdr_valid[1]),
    .hdr_packet         (hdr_packet[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_opcode         (cfg_opcode[1]),
    .cfg_payload        (cfg_payload[1]),
    .cal_req_valid      (cal_req_valid[1]),
    .cal_req_address    (cal_req_address[1]),
    .cal_rsp_data       (cal_rsp_data[1]),
    .pix_valid          (slice_pix_valid[1]),
    .pix_sol            (slice_pix_sol[1]),
    .pix_data           (slice_pix_data[1]),
    .status_line_error  (slice_line_error[1]),
    .status_count_error (slice_count_error[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  tdi_slice u_slice2 (
    .clk_core           (clk_core),
    .rst_core_n         (region_reset_n[2]),
    .samp_valid         (samp2_valid),
    .samp_hdr           (samp2_hdr),
    .samp_block         (samp2_block),
    .samp_column        (samp2_column),
    .samp_data          (samp2_data),
    .line_start         (line_start[2]),
    .line_index         (line_index[2]),
    .hdr_valid          (hdr_valid[2]),
    .hdr_packet         (hdr_packet[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_opcode         (cfg_opcode[2]),
    .cfg_payload        (cfg_payload[2]),
    .cal_req_valid      (cal_req_valid[2]),
    .cal_req_address    (cal_req_address[2]),
    .cal_rsp_data       (cal_rsp_data[2]),
    .pix_valid          (slice_pix_valid[2]),
    .pix_sol            (slice_pix_sol[2]),
    .pix_data           (slice_pix_data[2]),
    .status_line_error  (slice_line_error[2]),
    .status_count_error (slice_count_error[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  tdi_slice u_slice3 (
    .clk_core           (clk_core),
    .rst_core_n         (region_reset_n[3]),
    .samp_valid         (samp3_valid),
    .samp_hdr           (samp3_hdr),
    .samp_block         (samp3_block),
    .samp_column        (samp3_column),
    .samp_data          (samp3_data),
    .line_start         (line_start[3]),
    .line_index         (line_index[3]),
    .hdr_valid          (hdr_valid[3]),
    .hdr_packet         (hdr_packet[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_opcode         (cfg_opcode[3]),
    .cfg_payload        (cfg_payload[3]),
    .cal_req_valid      (cal_req_valid[3]),
    .cal_req_address    (cal_req_address[3]),
    .cal_rsp_data       (cal_rsp_data[3]),
    .pix_valid          (slice_pix_valid[3]),
    .pix_sol            (slice_pix_sol[3]),
    .pix_data           (slice_pix_data[3]),
    .status_line_error  (slice_line_error[3]),
    .status_count_error (slice_count_error[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // Chains of the band are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS*SLICES] = '0;

  // DECODER AND CALIBRATION CHANNELS
  for (genvar k = 0; k < SLICES; k++) begin : g_channel
    tdi_decoder #(
      .CONTROL_ENABLE (k == 0)
    ) u_decoder (
      .clk          (clk_core),
      .reset_n      (region_reset_n[k]),
      .hdr_valid    (hdr_valid[k]),
      .hdr_packet   (hdr_packet[k]),
      .cfg_valid    (cfg_valid[k]),
      .cfg_opcode   (cfg_opcode[k]),
      .payload      (cfg_payload[k]),
      .cal_valid    (cal_valid[k]),
      .cal_pair     (cal_pair[k]),
      .status_clear (status_clear[k])
    );

    tdi_calibration #(
      .PUSH_DELAY (CAL_REQUEST_DELAY - HEADER_DELAY)
    ) u_calibration (
      .clk             (clk_core),
      .reset_n         (region_reset_n[k]),
      .scan_mode       (scan_mode),
      .request_valid   (cal_req_valid[k]),
      .request_address (cal_req_address[k]),
      .response_data   (cal_rsp_data[k]),
      .packet_valid    (cal_valid[k]),
      .packet_pair     (cal_pair[k]),
      .packet_word     (cfg_payload[k])
    );
  end

  // OUTPUT GATHER AND LINK
  // The slices run in lockstep, so slice 0's pix_valid and pix_sol mark the
  // pixels of all four.
  tdi_gather u_gather (
    .clk         (clk_core),
    .reset_n     (region_reset_n[SLICES-1]),
    .pixel_valid (slice_pix_valid[0]),
    .pixel_sol   (slice_pix_sol[0]),
    .pixel_data  (slice_pix_data),
    .word_valid  (word_valid),
    .word_sol    (word_sol),
    .word_data   (word_data)
  );

  tdi_link_fifo u_link_fifo (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .core_reset_n (region_reset_n[SLICES-1]),
    .link_reset_n (link_reset_n),
    .word_valid   (word_valid),
    .word_sol     (word_sol),
    .word_data    (word_data),
    .overflow     (fifo_overflow),
    .pix_valid    (pix_valid),
    .pix_sol      (pix_sol),
    .pix_data     (pix_data)
  );

  // STATUS
  tdi_status u_status (
    .clk                  (clk_core),
    .reset_n              (region_reset_n[1]),
    .strobe_error         (strobe_error),
    .slice_line_error     (slice_line_error),
    .slice_count_error    (slice_count_error),
    .fifo_overflow        (fifo_overflow),
    .clear                (status_clear[0]),
    .status_line_error    (status_line_error),
    .status_count_error   (status_count_error),
    .status_fifo_overflow (status_fifo_overflow)
  );

endmodule
