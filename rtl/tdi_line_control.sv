// Line acceptance, beat qualification and line checks of one slice.
module tdi_line_control
  import tdi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_core_n,

  // INPUT REGISTER
  input  logic                   valid,
  input  logic                   header,
  input  logic                   block,
  input  logic [COLUMN_BITS-1:0] column,
  input  logic [PACKET_BITS-1:0] packet,
  input  logic                   line_start,
  input  logic [4:0]             start_index,

  // BEAT QUALIFIERS
  output logic                   add,
  output logic                   completes,
  output logic [4:0]             line_index,
  output logic                   pixel,
  output logic                   first_pixel,
  output logic                   new_line,
  output logic                   snapshot,

  // NORTH PORTS
  output logic                   hdr_valid,
  output logic [PACKET_BITS-1:0] hdr_packet,
  output logic                   cal_req_valid,
  output logic [7:0]             cal_req_address,
  output logic                   status_line_error,
  output logic                   status_count_error
);

  localparam int COUNT_BITS = $clog2(BEATS_PER_LINE) + 2;
  localparam int TOTAL_BITS = $clog2(COLUMN_SUM) + BLOCKS;

  logic                  header_beat;
  logic                  sample_beat;
  logic                  group_start;
  logic                  accept;
  logic                  drop;
  logic                  strobe_error;
  logic                  count_wrong;
  logic                  in_group;
  logic                  pending;
  logic [4:0]            pending_index;
  logic                  line_active;
  logic [4:0]            lines_seen;
  logic                  gives_pixels;
  logic                  sol_pending;
  logic                  check_pending;
  logic [COUNT_BITS-1:0] beat_count;
  logic [TOTAL_BITS-1:0] column_total;

  // BEAT KINDS
  assign header_beat = valid & header;
  assign sample_beat = valid & ~header;
  assign group_start = header_beat & ~in_group;
  assign accept      = group_start & pending;
  assign drop        = group_start & ~pending;

  // QUALIFIERS
  // A second line start while one is pending is ignored, unless this cycle takes the first.
  assign strobe_error = line_start & pending & ~accept;

  assign add       = sample_beat & line_active & ((BLOCKS > 1) || !block);
  assign completes = add & (block == 1'(BLOCKS - 1));

  // LINE STATE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_group      <= 1'b0;
      pending       <= 1'b0;
      line_active   <= 1'b0;
      lines_seen    <= '0;
      gives_pixels  <= 1'b0;
      sol_pending   <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      if (header_beat) begin
        in_group <= 1'b1;
      end else if (sample_beat) begin
        in_group <= 1'b0;
      end

      if (line_start && !strobe_error) begin
        pending <= 1'b1;
      end else if (accept) begin
        pending <= 1'b0;
      end

      if (group_start) begin
        line_active   <= pending;
        check_pending <= pending;
      end

      if (accept) begin
        gives_pixels <= lines_seen == 5'(STAGES - 1);
        sol_pending  <= 1'b1;
        if (lines_seen != 5'(STAGES - 1)) begin
          lines_seen <= lines_seen + 5'd1;
        end
      end else if (completes && gives_pixels) begin
        sol_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start && !strobe_error) begin
      pending_index <= start_index;
    end
    if (accept) begin
      line_index <= pending_index;
    end
  end

  // BEAT COUNT AND COLUMN CHECK
  // The count stops at its top value so that a long line cannot wrap back to a good count.
  always_ff @(posedge clk) begin
    if (!rst_core_n || accept) begin
      beat_count   <= '0;
      column_total <= '0;
    end else if (sample_beat && line_active) begin
      if (!(&beat_count)) begin
        beat_count <= beat_count + 1'b1;
      end
      if (!block) begin
        column_total <= column_total + TOTAL_BITS'(column);
      end
    end
  end

  assign count_wrong = (beat_count != COUNT_BITS'(BEATS_PER_LINE)) || (column_total != TOTAL_BITS'(COLUMN_SUM));

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pixel              <= 1'b0;
      first_pixel        <= 1'b0;
      new_line           <= 1'b0;
      hdr_valid          <= 1'b0;
      cal_req_valid      <= 1'b0;
      status_line_error  <= 1'b0;
      status_count_error <= 1'b0;
    end else begin
      pixel              <= completes & gives_pixels;
      first_pixel        <= completes & gives_pixels & sol_pending;
      new_line           <= accept;
      hdr_valid          <= header_beat;
      cal_req_valid      <= sample_beat;
      status_line_error  <= strobe_error | drop;
      status_count_error <= group_start & check_pending & count_wrong;
    end
  end

  assign snapshot = accept;

  always_ff @(posedge clk) begin
    hdr_packet      <= packet;
    cal_req_address <= column[COLUMN_BITS-1:1];
  end

endmodule
