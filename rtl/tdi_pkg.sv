// Shared sizes and packet codes of the TDI combiner.
`ifndef TDI_LANES
`define TDI_LANES 32
`endif

package tdi_pkg;

  // SAMPLE BUS
  localparam int LANES       = `TDI_LANES;     // samples per beat per slice
  localparam int STAGES      = 32;
  localparam int LONG_STAGES = 28;
  localparam int SAMPLE_BITS = 10;
  localparam int COLUMNS     = 512;
  localparam int COLUMN_BITS = 9;
  localparam int BLOCKS      = STAGES / LANES;  // beats per column
  localparam int BEATS_PER_LINE = COLUMNS * BLOCKS;
  localparam int COLUMN_SUM  = 130816;          // 0 + 1 + ... + 511

  // MEMORY MAP
  localparam int LONG_PORTS  = 16;
  localparam int SHORT_PORTS = 2;
  localparam int SUM_PORTS   = LONG_PORTS + SHORT_PORTS;
  localparam int SUM_BITS    = 15;
  localparam int FIELD_BITS  = 16;              // saturation flag and sum
  localparam int WORD_BITS   = 64;
  localparam int HALF_BITS   = 32;              // column bit 0 picks the half, slot bit 0 the field
  localparam int RF_ADDR_BITS = 7;

  // HEADER PACKETS
  localparam int PACKET_BITS = 80;
  localparam logic [3:0] OP_NOP     = 4'd0;
  localparam logic [3:0] OP_CAL     = 4'd1;
  localparam logic [3:0] OP_KNEE    = 4'd2;
  localparam logic [3:0] OP_CURVE   = 4'd3;
  localparam logic [3:0] OP_CONTROL = 4'd4;

  // MERGE AND COMPANDER
  localparam int GAIN_BITS   = 16;              // U8.8
  localparam int DARK_BITS   = 10;
  localparam int KNEE_BITS   = 15;
  localparam int RECIP_BITS  = 17;              // U1.16
  localparam int LINEAR_BITS = 20;
  localparam int SEGMENTS    = 8;
  localparam int BASE_BITS   = 12;
  localparam int SLOPE_BITS  = 16;              // U2.14
  localparam int PIXEL_BITS  = 12;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS  = 20;             // 16 slice, 3 top clk_core, 1 top clk_link

endpackage
