module half_stage(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  HB1xp67_ASAP7_75t_R u_hold (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(y));
endmodule

module cells_unapproved(a, b, c, d, e, clk, y, z);
  input a;
  input b;
  input c;
  input d;
  input e;
  input clk;
  output y;
  output z;
  wire n1;
  wire n2;
  half_stage u_first (.a(a), .b(b), .clk(clk), .y(n1));
  half_stage u_second (.a(c), .b(d), .clk(clk), .y(n2));
  AOI221x1_ASAP7_75t_R u_aoi (.A1(n1), .A2(n2), .B1(a), .B2(b), .C(e), .Y(y));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(z));
endmodule
