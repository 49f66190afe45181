module view_scan_block (clk, scan_en, scan_in, enable, d, q, gated_q);
  input clk;
  input scan_en;
  input scan_in;
  input enable;
  input d;
  output q;
  output gated_q;

  wire scan_enable;
  wire q_n;
  wire gated_clk;
  wire gated_q_n;

  BUFx2_ASAP7_75t_R u_scan_buffer (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_in), .QN(q_n));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_gated_flop (.CLK(gated_clk), .D(d), .SE(scan_enable), .SI(q_n), .QN(gated_q_n));
  INVx1_ASAP7_75t_R u_q (.A(q_n), .Y(q));
  INVx1_ASAP7_75t_R u_gated_q (.A(gated_q_n), .Y(gated_q));
endmodule
