// Reset synchronizers and the core reset pipeline along the top band.
module tdi_reset_control (
  input  logic       clk_core,
  input  logic       clk_link,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       rst_link_n,
  output logic [3:0] region_reset_n,  // slice k and the band above it
  output logic       link_reset_n
);

  localparam int REGIONS = 4;

  logic core_reset_n;
  logic chain_n [REGIONS];
  logic delayed_n [REGIONS];

  // SYNCHRONIZERS
  tdi_reset_sync u_core_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  tdi_reset_sync u_link_sync (
    .clk         (clk_link),
    .reset_pin_n (rst_link_n),
    .scan_mode   (scan_mode),
    .reset_n     (link_reset_n)
  );

  // BAND PIPELINE
  // One register per region from west to east, then local stages so that every
  // region sees both reset edges four cycles after the synchronizer.
  always_ff @(posedge clk_core) begin
    chain_n[0] <= core_reset_n;
    for (int i = 1; i < REGIONS; i++) begin
      chain_n[i] <= chain_n[i-1];
    end
  end

  for (genvar k = 0; k < REGIONS; k++) begin : g_region
    tdi_delay_line #(
      .WIDTH (1),
      .DEPTH (REGIONS - 1 - k)
    ) u_equalize (
      .clk      (clk_core),
      .data_in  (chain_n[k]),
      .data_out (delayed_n[k])
    );

    // Under scan the pipeline carries the pin's level from the synchronizer's bypass, so no reset pin
    // reaches the slices through logic alone.
    assign region_reset_n[k] = delayed_n[k];
  end

endmodule
