// Knee and curve registers written by packet, with two active sets copied at alternate line starts.
module tdi_knee_config
  import tdi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_core_n,

  input  logic                                  cfg_valid,
  input  logic [3:0]                            cfg_opcode,
  input  logic [63:0]                           cfg_payload,
  input  logic                                  snapshot,

  // ACTIVE SETS
  output logic                                       newest_set,   // set of the newest accepted line
  output logic [1:0][KNEE_BITS-1:0]                  knee_low,
  output logic [1:0][KNEE_BITS-1:0]                  knee_high,
  output logic [1:0][RECIP_BITS-1:0]                 reciprocal,
  output logic [1:0][SEGMENTS-1:0][LINEAR_BITS-1:0]  segment_start,
  output logic [1:0][SEGMENTS-1:0][BASE_BITS-1:0]    segment_base,
  output logic [1:0][SEGMENTS-1:0][SLOPE_BITS-1:0]   segment_slope
);

  // DEFAULTS
  localparam logic [SEGMENTS-1:0][LINEAR_BITS-1:0] START_DEFAULT = {
    20'd786432, 20'd524288, 20'd262144, 20'd131072, 20'd32768, 20'd8192, 20'd2048, 20'd0
  };
  localparam logic [SEGMENTS-1:0][BASE_BITS-1:0] BASE_DEFAULT = {
    12'd3840, 12'd3584, 12'd3072, 12'd2560, 12'd2048, 12'd1536, 12'd1024, 12'd0
  };
  localparam logic [SEGMENTS-1:0][SLOPE_BITS-1:0] SLOPE_DEFAULT = {
    16'd15, 16'd16, 16'd32, 16'd64, 16'd85, 16'd341, 16'd1365, 16'd8192
  };

  // INPUT REGISTER
  logic        write_valid;
  logic [3:0]  write_opcode;
  logic [63:0] write_payload;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_opcode  <= cfg_opcode;
    write_payload <= cfg_payload;
  end

  // PACKET REGISTERS
  logic [KNEE_BITS-1:0]                 next_knee_low;
  logic [KNEE_BITS-1:0]                 next_knee_high;
  logic [RECIP_BITS-1:0]                next_reciprocal;
  logic [SEGMENTS-1:0][LINEAR_BITS-1:0] next_start;
  logic [SEGMENTS-1:0][BASE_BITS-1:0]   next_base;
  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]  next_slope;
  logic [$clog2(SEGMENTS)-1:0]          segment;

  assign segment = write_payload[2:0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      next_knee_low   <= KNEE_BITS'(20000);
      next_knee_high  <= KNEE_BITS'(28000);
      next_reciprocal <= RECIP_BITS'(8);
      next_start      <= START_DEFAULT;
      next_base       <= BASE_DEFAULT;
      next_slope      <= SLOPE_DEFAULT;
    end else if (write_valid) begin
      if (write_opcode == OP_KNEE) begin
        next_knee_low   <= write_payload[14:0];
        next_knee_high  <= write_payload[30:16];
        next_reciprocal <= write_payload[48:32];
      end
      if (write_opcode == OP_CURVE) begin
        next_start[segment] <= write_payload[27:8];
        next_base[segment]  <= write_payload[43:32];
        next_slope[segment] <= write_payload[63:48];
      end
    end
  end

  // LINE START COPY
  // Each line start fills the set that the line before it did not use. The compander reads a
  // line's curve up to 11 cycles after its start, later than the shortest line, so the next
  // line's copy must not land in the same set.
  logic copy_set;

  assign copy_set = ~newest_set;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      newest_set <= 1'b0;
    end else if (snapshot) begin
      newest_set <= copy_set;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      knee_low[copy_set]      <= next_knee_low;
      knee_high[copy_set]     <= next_knee_high;
      reciprocal[copy_set]    <= next_reciprocal;
      segment_start[copy_set] <= next_start;
      segment_base[copy_set]  <= next_base;
      segment_slope[copy_set] <= next_slope;
    end
  end

endmodule
