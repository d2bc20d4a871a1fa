// A hand-written netlist that the census must pass: on-list cells, fill and a tap, one SLVT cell in eight,
// an SRAM macro and a hardened block.
module census_clean (input clk, input a, input b, output y);
  wire n1, n2, n3, n4;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk), .D(n2), .QN(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  sub u_sub (.a(n4), .y(y));
  FILLERxp5_ASAP7_75t_R u_fill_0 ();
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  DECAPx1_ASAP7_75t_R u_decap_0 ();
  rsv_slice u_slice_0 ();
endmodule
module sub (input a, output y);
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(a), .Y(y));
  fakeram7_128x64 u_ram ();
endmodule
