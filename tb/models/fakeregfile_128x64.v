// Behavioural model of the 1R1W 128x64 register file macro.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  // Read and write clocks come from one clock, so a write enable seen at the read edge
  // means a write on the same edge. The macro leaves that read undefined: return a wrong word.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= ~mem[raddr_in];
      else
        rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
