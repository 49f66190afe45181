module cells_unreadable(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y))
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
  always @(a) $display("not a netlist");
endmodule
