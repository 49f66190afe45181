module tsu_engine (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire a_qn;
  wire a_delayed;
  wire b_qn;

  // A delay cell of one input and one output on chain 0
  SDFHx1_ASAP7_75t_R u_flop_a (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a_qn));
  DLY4x1_TEST u_delay (.A(a_qn), .Y(a_delayed));
  BUFx2_ASAP7_75t_R u_out_0 (.A(a_delayed), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop_b (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(b_qn));
  BUFx2_ASAP7_75t_R u_out_1 (.A(b_qn), .Y(scan_out[1]));
endmodule
