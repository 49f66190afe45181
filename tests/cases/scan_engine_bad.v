module tsu_engine (clk, test_clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input test_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire gated_clk;
  wire se_logic;
  wire se_inverted;
  wire se_buffered;
  wire a_qn;
  wire b_qn;
  wire c_qn;
  wire d_qn;
  wire e_qn;
  wire f_qn;
  wire plain_qn;

  // Scan enable through a NAND gate and through a single inverter
  NAND2x1_ASAP7_75t_R u_se_nand (.A(scan_en), .B(data_in), .Y(se_logic));
  INVx1_ASAP7_75t_R u_se_inverter (.A(scan_en), .Y(se_inverted));
  BUFx2_ASAP7_75t_R u_se_buffer (.A(scan_en), .Y(se_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(data_in), .SE(se_inverted), .GCLK(gated_clk));

  // Chain 0 is whole
  SDFHx1_ASAP7_75t_R u_flop_a (.CLK(gated_clk), .D(data_in), .SE(se_logic), .SI(scan_in[0]), .QN(a_qn));
  SDFHx1_ASAP7_75t_R u_flop_b (.CLK(clk), .D(a_qn), .SE(se_buffered), .SI(a_qn), .QN(b_qn));
  BUFx2_ASAP7_75t_R u_out_0 (.A(b_qn), .Y(scan_out[0]));

  // Chain 1 starts on another clock and forks into two scan inputs
  SDFHx1_ASAP7_75t_R u_flop_c (.CLK(test_clk), .D(data_in), .SE(se_buffered), .SI(scan_in[1]), .QN(c_qn));
  SDFHx1_ASAP7_75t_R u_flop_d (.CLK(clk), .D(c_qn), .SE(se_buffered), .SI(c_qn), .QN(d_qn));
  SDFHx1_ASAP7_75t_R u_flop_e (.CLK(clk), .D(c_qn), .SE(se_buffered), .SI(c_qn), .QN(e_qn));
  BUFx2_ASAP7_75t_R u_out_1 (.A(d_qn), .Y(scan_out[1]));

  // A scan flop on no chain, and a flop without scan
  SDFHx1_ASAP7_75t_R u_flop_f (.CLK(clk), .D(e_qn), .SE(se_buffered), .SI(1'b0), .QN(f_qn));
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(f_qn), .QN(plain_qn));
endmodule
