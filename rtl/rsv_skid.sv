// Two-entry skid buffer that registers the ready towards its source.
module rsv_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign take = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (spare_valid | take);
  assign spare_load = take & ~main_free;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= spare_valid | take | ~main_free;
      spare_valid <= spare_valid ? ~main_free : spare_load;
      in_ready <= spare_valid ? main_free : ~spare_load;
    end
  end

  // DATA
  rsv_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  rsv_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
