// The block's own netlist: one on-list cell and one off the list (a fractional drive).
module census_block (input a, output y);
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(n1), .Y(y));
endmodule
