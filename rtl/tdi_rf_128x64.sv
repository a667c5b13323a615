// 1R1W 128x64 register file with its read and write clocks gated per access.
module tdi_rf_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic read_active;
  logic write_active;

  // Macros stay idle under scan so that shifting cannot write them.
  assign read_active  = read_enable  & ~scan_mode;
  assign write_active = write_enable & ~scan_mode;

  tdi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  tdi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_active),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_active),
    .rclk      (read_clk),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_active),
    .wclk      (write_clk)
  );

endmodule
