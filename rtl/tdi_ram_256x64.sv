// Single-port 256x64 RAM with its clock gated per access.
module tdi_ram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;
  logic active;

  assign active = enable & ~scan_mode;

  tdi_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (active)
  );

endmodule
