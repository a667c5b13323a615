// Reset synchronizer: both edges of the pin are taken on the local clock.
module tdi_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic synced_n;

  tdi_sync u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synced_n)
  );

  // Scan takes the reset straight from the pin so that shifting never resets chain flops.
  assign reset_n = scan_mode ? reset_pin_n : synced_n;

endmodule
