module tsu_engine (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire se_inverted;
  wire se_buffered;
  wire a_qn;
  wire a_inverted;
  wire b_qn;
  wire b_inverted;
  wire b_buffered;
  wire c_qn;
  wire d_qn;
  wire d_inverted;
  wire d_restored;
  wire d_used;

  // Scan enable through a clock inverter and an inverter
  CKINVDCx8_ASAP7_75t_R u_se_clock_inverter (.A(scan_en), .Y(se_inverted));
  INVx2_ASAP7_75t_R u_se_inverter (.A(se_inverted), .Y(se_buffered));

  // Chain 0 passes a single clock inverter between its flops
  SDFHx1_ASAP7_75t_R u_flop_a (.CLK(clk), .D(data_in), .SE(se_buffered), .SI(scan_in[0]), .QN(a_qn));
  CKINVDCx5p33_ASAP7_75t_L u_inverter_a (.A(a_qn), .Y(a_inverted));
  SDFHx1_ASAP7_75t_R u_flop_b (.CLK(clk), .D(a_qn), .SE(se_buffered), .SI(a_inverted), .QN(b_qn));
  CKINVDCx20_ASAP7_75t_R u_inverter_b (.A(b_qn), .Y(b_inverted));
  BUFx2_ASAP7_75t_R u_buffer_b (.A(b_inverted), .Y(b_buffered));
  INVx2_ASAP7_75t_SL u_out_0 (.A(b_buffered), .Y(scan_out[0]));

  // Chain 1 ends at a gate behind its clock inverter, and the port is fed from logic
  SDFHx1_ASAP7_75t_R u_flop_c (.CLK(clk), .D(data_in), .SE(se_buffered), .SI(scan_in[1]), .QN(c_qn));
  SDFHx1_ASAP7_75t_R u_flop_d (.CLK(clk), .D(c_qn), .SE(se_buffered), .SI(c_qn), .QN(d_qn));
  CKINVDCx20_ASAP7_75t_L u_inverter_d (.A(d_qn), .Y(d_inverted));
  NAND2x1_ASAP7_75t_R u_logic_d (.A(d_inverted), .B(data_in), .Y(d_used));
  INVx1_ASAP7_75t_R u_restore_d (.A(d_inverted), .Y(d_restored));
  BUFx2_ASAP7_75t_R u_out_1 (.A(d_used), .Y(scan_out[1]));
endmodule
