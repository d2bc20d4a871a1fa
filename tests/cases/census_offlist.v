// A hand-written netlist that the census must refuse: NAND2xp5 is below x1 drive (off the list),
// AOI31xp33 has a three-input group, DFFHQNx1_ASAP7_75t_SL is an SLVT flop, and BOGUSx1 is in no view.
module census_offlist (input clk, input a, input b, input c, output y);
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI31xp33_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .A3(c), .B(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_ff (.CLK(clk), .D(n2), .QN(n3));
  BOGUSx1_ASAP7_75t_R u_bogus (.A(n3), .Y(y));
endmodule
