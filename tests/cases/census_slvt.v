// A hand-written netlist that the census must refuse: on-list cells, but half of them SLVT.
module census_slvt (input a, output y);
  wire n1;
  INVx2_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_R u_inv1 (.A(n1), .Y(y));
endmodule
