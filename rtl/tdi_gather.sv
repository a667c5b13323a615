// Pixel gather: four slices' pixels packed into 96-bit words.
module tdi_gather
  import tdi_pkg::*;
#(
  parameter int TRANSPORT_STAGES = 4   // slice pins to the east end
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       pixel_valid,   // slice 0 marks the group
  input  logic                       pixel_sol,
  input  logic [3:0][PIXEL_BITS-1:0] pixel_data,
  output logic                       word_valid,
  output logic                       word_sol,
  output logic [95:0]                word_data
);

  localparam int GROUP_BITS = 4 * PIXEL_BITS;

  logic                  group_valid;
  logic                  group_sol;
  logic [GROUP_BITS-1:0] group_data;

  logic                  half_full;
  logic                  half_sol;
  logic [GROUP_BITS-1:0] half_data;

  // TRANSPORT
  // Every slice's pixels take the same number of stages to the east end. The
  // stages of the far slices are spread along the band.
  tdi_delay_line #(
    .WIDTH (2),
    .DEPTH (TRANSPORT_STAGES)
  ) u_control (
    .clk      (clk),
    .data_in  ({pixel_valid, pixel_sol}),
    .data_out ({group_valid, group_sol})
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    tdi_delay_line #(
      .WIDTH (PIXEL_BITS),
      .DEPTH (TRANSPORT_STAGES)
    ) u_pixel (
      .clk      (clk),
      .data_in  (pixel_data[k]),
      .data_out (group_data[PIXEL_BITS*k +: PIXEL_BITS])
    );
  end

  // PACKING
  // A group that starts a line while a half word is held first closes the
  // held word with zeros in its upper half.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_full  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= group_valid & half_full;
      if (group_valid) begin
        half_full <= ~half_full | group_sol;
      end
    end
  end

  // Word and half registers load on every group, because a stale word is not
  // marked valid and a spent half is never read again.
  always_ff @(posedge clk) begin
    if (group_valid) begin
      word_sol  <= half_sol;
      word_data <= {group_sol ? {GROUP_BITS{1'b0}} : group_data, half_data};
      half_sol  <= group_sol;
      half_data <= group_data;
    end
  end

endmodule
