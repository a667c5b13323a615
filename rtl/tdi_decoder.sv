// Header packet decoder of one slice.
module tdi_decoder
  import tdi_pkg::*;
#(
  parameter bit CONTROL_ENABLE = 1'b0   // only slice 0 may clear status
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   hdr_valid,
  input  logic [PACKET_BITS-1:0] hdr_packet,
  output logic                   cfg_valid,
  output logic [3:0]             cfg_opcode,
  output logic [63:0]            payload,
  output logic                   cal_valid,
  output logic [7:0]             cal_pair,
  output logic [3:0]             status_clear
);

  logic        packet_valid;
  logic [3:0]  opcode;
  logic [7:0]  pair;
  logic [63:0] fields;
  logic        is_config;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      opcode <= hdr_packet[79:76];
      pair   <= hdr_packet[75:68];
      fields <= hdr_packet[63:0];
    end
  end

  // DECODE
  assign is_config = (opcode == OP_KNEE) | (opcode == OP_CURVE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      cal_valid <= 1'b0;
    end else begin
      cfg_valid <= packet_valid & is_config;
      cal_valid <= packet_valid & (opcode == OP_CAL);
    end
  end

  if (CONTROL_ENABLE) begin : g_control
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        status_clear <= '0;
      end else if (packet_valid && opcode == OP_CONTROL) begin
        status_clear <= fields[3:0];
      end else begin
        status_clear <= '0;
      end
    end
  end else begin : g_no_control
    assign status_clear = '0;
  end

  // The input register changes only on header beats, so the copy needs no
  // enable.
  always_ff @(posedge clk) begin
    cfg_opcode <= opcode;
    payload    <= fields;
    cal_pair   <= pair;
  end

endmodule
