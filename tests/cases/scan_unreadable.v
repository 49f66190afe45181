module tsu_engine (a);
  input a;
  MYSTERY_CELL u_cell (.A(a));
endmodule
