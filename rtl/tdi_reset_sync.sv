// Reset synchronizer: both edges of the pin are taken on the local clock.
module tdi_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic synced_n;
  logic functional_mode;

  tdi_sync u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  // SCAN BYPASS
  // Scan takes the reset straight from the pin so that shifting never resets chain flops. The selector is
  // made of kit cells because synthesis maps a written one with a consensus term, which leaves the pin in
  // the cone of the functional reset. It has no hazard cover, and needs none, because scan_mode changes
  // only ahead of a reset of both domains.
  INVx1_ASAP7_75t_R u_mode (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_pin_n),
    .B1 (functional_mode),
    .B2 (synced_n),
    .Y  (reset_n)
  );

endmodule
