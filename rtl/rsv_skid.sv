// Two-entry skid buffer that registers the ready towards its source.
module rsv_skid #(
  parameter int WIDTH = 8,
  parameter int LANE_WIDTH = WIDTH,  // bits under one copy of the main valid flag
  parameter int RESET_BITS = 0       // top bits of the word that reset to 0, frame flags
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
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign take = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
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
  // out_ready comes from the far side, often straight from a port, so it only steers the data
  // multiplexers and never a clock gate's enable: the gates open on new data, and the main register
  // keeps its word while the sink is stalled. A word taken while the main register is free lands in
  // the spare too, where nothing reads it, since the spare is empty whenever in_ready is high.
  rsv_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (spare_valid | take),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  rsv_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  // Each lane of the main word has its own copy of the valid flag, so out_ready meets one gate a lane
  // and not a single net across the whole word.
  localparam int DATA_BITS = WIDTH - RESET_BITS;
  localparam int LANES = (DATA_BITS + LANE_WIDTH - 1) / LANE_WIDTH;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_WIDTH;
    localparam int HIGH = (LOW + LANE_WIDTH < DATA_BITS) ? LOW + LANE_WIDTH - 1 : DATA_BITS - 1;
    logic                lane_valid;
    logic                lane_free;
    logic [HIGH:LOW]     lane_data;

    assign lane_free = ~lane_valid | out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= spare_valid | take | ~main_free;
      end
    end

    always_ff @(posedge main_clk) begin
      if (lane_free) begin
        lane_data <= spare_valid ? spare_data[HIGH:LOW] : in_data[HIGH:LOW];
      end
    end

    assign main_data[HIGH:LOW] = lane_data;
  end

  // Frame flags on the plain clock, with a reset, so that they are known from reset on.
  if (RESET_BITS > 0) begin : g_flags
    logic [RESET_BITS-1:0] flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags <= '0;
      end else if ((spare_valid | take) && main_free) begin
        flags <= spare_valid ? spare_data[WIDTH-1:DATA_BITS] : in_data[WIDTH-1:DATA_BITS];
      end
    end

    assign main_data[WIDTH-1:DATA_BITS] = flags;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
