// Two copies of a hardened block beside one cell of the level's own.
module census_top (input a, output y);
  wire n1, n2;
  census_block u_block_0 (.a(a), .y(n1));
  census_block u_block_1 (.a(n1), .y(n2));
  INVx2_ASAP7_75t_R u_inv (.A(n2), .Y(y));
endmodule
module census_block (input a, output y);
endmodule
