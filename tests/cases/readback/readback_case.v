module readback_case (clk, data, ready);
  input clk;
  input [1:0] data;
  output ready;

  AND2x2_ASAP7_75t_R u_ready (.A(data[0]), .B(data[1]), .Y(ready));
endmodule
