// Two scan chains on the slice's test ports, for the scan flush tests. Chain 0 has three flops, two of
// them behind a clock gate that only test_mode opens, and ends on an inverter; chain 1 has two flops.
module rsv_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire enable_low, gated_clk, stage_0, stage_0_held, stage_1, stage_2, stage_3, stage_4;

  TIELOx1_ASAP7_75t_R tie_enable (.L(enable_low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable_low), .SE(test_mode), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(stage_0));
  BUFx2_ASAP7_75t_SL hold_0 (.A(stage_0), .Y(stage_0_held));
  SDFHx2_ASAP7_75t_L flop_1 (.CLK(clk), .D(stage_0), .SE(scan_en), .SI(stage_0_held), .QN(stage_1));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(gated_clk), .D(stage_1), .SE(scan_en), .SI(stage_1), .QN(stage_2));
  INVx2_ASAP7_75t_R scan_out_driver_0 (.A(stage_2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(stage_2), .SE(scan_en), .SI(scan_in[1]), .QN(stage_3));
  SDFHx1_ASAP7_75t_SL flop_4 (.CLK(clk), .D(stage_3), .SE(scan_en), .SI(stage_3), .QN(stage_4));
  BUFx2_ASAP7_75t_R scan_out_driver_1 (.A(stage_4), .Y(scan_out[1]));
endmodule
