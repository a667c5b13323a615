module tdi_slice (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire n0_0, n1_0, n1_1, n2_0, n2_0b, n2_1, n3_0, n3_0h, n3_1;

  SDFHx1_ASAP7_75t_R f0_0 (.QN(n0_0), .D(n0_0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk_core));
  BUFx2_ASAP7_75t_R b0 (.Y(scan_out[0]), .A(n0_0));

  SDFHx1_ASAP7_75t_R f1_0 (.QN(n1_0), .D(n1_0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R f1_1 (.QN(n1_1), .D(n1_1), .SE(scan_en), .SI(n1_0), .CLK(clk_core));
  assign scan_out[1] = n1_1;

  SDFHx1_ASAP7_75t_R f2_0 (.QN(n2_0), .D(n2_0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk_core));
  INVx1_ASAP7_75t_R i2 (.Y(n2_0b), .A(n2_0));
  SDFHx1_ASAP7_75t_R f2_1 (.QN(n2_1), .D(n2_1), .SE(scan_en), .SI(n2_0b), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R f2_2 (.QN(scan_out[2]), .D(n2_1), .SE(scan_en), .SI(n2_1), .CLK(clk_core));

  SDFHx1_ASAP7_75t_R f3_0 (.QN(n3_0), .D(n3_0), .SE(scan_en), .SI(scan_in[3]), .CLK(clk_core));
  HB1xp67_ASAP7_75t_R h3 (.Y(n3_0h), .A(n3_0));
  SDFHx1_ASAP7_75t_R f3_1 (.QN(n3_1), .D(n3_0), .SE(scan_en), .SI(n3_0h), .CLK(clk_core));
  BUFx2_ASAP7_75t_R b3 (.Y(scan_out[3]), .A(n3_1));
endmodule

module heather_tdi (clk_core, clk_link, rst_core_n, rst_link_n, samp0_valid, samp0_hdr, samp0_block, samp0_column,
    samp0_data, samp1_valid, samp1_hdr, samp1_block, samp1_column, samp1_data, samp2_valid, samp2_hdr,
    samp2_block, samp2_column, samp2_data, samp3_valid, samp3_hdr, samp3_block, samp3_column, samp3_data,
    line_strobe, pix_valid, pix_sol, pix_data, status_line_error, status_count_error, status_fifo_overflow, scan_en,
    scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_link;
  input rst_core_n;
  input rst_link_n;
  input samp0_valid;
  input samp0_hdr;
  input samp0_block;
  input [8:0] samp0_column;
  input [319:0] samp0_data;
  input samp1_valid;
  input samp1_hdr;
  input samp1_block;
  input [8:0] samp1_column;
  input [319:0] samp1_data;
  input samp2_valid;
  input samp2_hdr;
  input samp2_block;
  input [8:0] samp2_column;
  input [319:0] samp2_data;
  input samp3_valid;
  input samp3_hdr;
  input samp3_block;
  input [8:0] samp3_column;
  input [319:0] samp3_data;
  input line_strobe;
  output pix_valid;
  output pix_sol;
  output [95:0] pix_data;
  output status_line_error;
  output status_count_error;
  output status_fifo_overflow;
  input scan_en;
  input scan_mode;
  input [19:0] scan_in;
  output [19:0] scan_out;
  wire n16_0, n17_0, n17_1, n18_0, n19_0, low;

  tdi_slice u_slice0 (.clk_core(clk_core), .scan_en(scan_en),
    .scan_in({ scan_in[3], scan_in[2], scan_in[1], scan_in[0] }),
    .scan_out({ scan_out[3], scan_out[2], scan_out[1], scan_out[0] }));
  tdi_slice u_slice1 (.clk_core(clk_core), .scan_en(scan_en),
    .scan_in({ scan_in[7], scan_in[6], scan_in[5], scan_in[4] }),
    .scan_out({ scan_out[7], scan_out[6], scan_out[5], scan_out[4] }));
  tdi_slice u_slice2 (.clk_core(clk_core), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  tdi_slice u_slice3 (.clk_core(clk_core), .scan_en(scan_en),
    .scan_in({ scan_in[15], scan_in[14], scan_in[13], scan_in[12] }),
    .scan_out({ scan_out[15], scan_out[14], scan_out[13], scan_out[12] }));

  SDFHx1_ASAP7_75t_L t16_0 (.QN(n16_0), .D(n16_0), .SE(scan_en), .SI(scan_in[16]), .CLK(clk_core));
  SDFHx2_ASAP7_75t_SL t16_1 (.QN(scan_out[16]), .D(n16_0), .SE(scan_en), .SI(n16_0), .CLK(clk_core));

  // Chain 17 is cut. Its second flop shifts in a constant instead of the first flop's output.
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R t17_0 (.QN(n17_0), .D(n17_0), .SE(scan_en), .SI(scan_in[17]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R t17_1 (.QN(n17_1), .D(n17_0), .SE(scan_en), .SI(low), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R t17_2 (.QN(scan_out[17]), .D(n17_1), .SE(scan_en), .SI(n17_1), .CLK(clk_core));

  SDFHx1_ASAP7_75t_R t18_0 (.QN(n18_0), .D(n18_0), .SE(scan_en), .SI(scan_in[18]), .CLK(clk_core));
  assign scan_out[18] = n18_0;

  SDFHx1_ASAP7_75t_R t19_0 (.QN(n19_0), .D(n19_0), .SE(scan_en), .SI(scan_in[19]), .CLK(clk_link));
  SDFHx1_ASAP7_75t_R t19_1 (.QN(scan_out[19]), .D(n19_0), .SE(scan_en), .SI(n19_0), .CLK(clk_link));
endmodule
