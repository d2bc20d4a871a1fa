// Two-word output FIFO for a fabric port, whose ready meets only its handshake registers.
module rsv_port_fifo #(
  parameter int WIDTH = 8,
  parameter int LANE_WIDTH = WIDTH,  // bits under one copy of the read pointer
  parameter int RESET_BITS = 0       // top bits of each word that reset to 0, frame flags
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

  localparam int DATA_BITS = WIDTH - RESET_BITS;
  localparam int LANES = (DATA_BITS + LANE_WIDTH - 1) / LANE_WIDTH;

  logic       take;
  logic       moved;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic [1:0] write;                 // word written this cycle

  assign take = in_valid & in_ready;
  assign moved = out_valid & out_ready;
  assign count_next = count + {1'b0, take} - {1'b0, moved};
  assign write = {take & write_pointer, take & ~write_pointer};

  // HANDSHAKE
  // out_ready comes straight from the port. It reaches only these registers and the read pointers
  // below, which sit at the port, and never a data register's enable or clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= count_next != 2'd0;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (take) begin
      write_pointer <= ~write_pointer;
    end
  end

  // WORDS
  // A word is written only while it is free, so its registers never wait on the port. Each lane of a
  // word has a clock gate of its own, so that the gated clock stays within the lane: one gate for a
  // whole word spread its tree along the port's edge, and its far registers were clocked 39 ps after
  // the mean arrival.
  logic [DATA_BITS-1:0] word_data [2];

  for (genvar index = 0; index < 2; index++) begin : g_word
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int LOW = lane * LANE_WIDTH;
      localparam int HIGH = (LOW + LANE_WIDTH < DATA_BITS) ? LOW + LANE_WIDTH - 1 : DATA_BITS - 1;
      logic              lane_clk;
      logic [HIGH:LOW]   data;

      rsv_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[index]),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data <= in_data[HIGH:LOW];
      end

      assign word_data[index][HIGH:LOW] = data;
    end
  end

  // READ SIDE
  // One copy of the read pointer for each lane of the word, so that each copy drives one lane's
  // multiplexers and the port's ready meets a few registers only.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * LANE_WIDTH;
    localparam int HIGH = (LOW + LANE_WIDTH < DATA_BITS) ? LOW + LANE_WIDTH - 1 : DATA_BITS - 1;
    logic read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= 1'b0;
      end else if (moved) begin
        read_pointer <= ~read_pointer;
      end
    end

    assign out_data[HIGH:LOW] = read_pointer ? word_data[1][HIGH:LOW] : word_data[0][HIGH:LOW];
  end

  // FRAME FLAGS
  // On the plain clock, with a reset, so that they are known from reset on.
  if (RESET_BITS > 0) begin : g_flags
    logic [RESET_BITS-1:0] flags [2];
    logic                  read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags[0] <= '0;
        flags[1] <= '0;
      end else begin
        if (write[0]) begin
          flags[0] <= in_data[WIDTH-1:DATA_BITS];
        end
        if (write[1]) begin
          flags[1] <= in_data[WIDTH-1:DATA_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= 1'b0;
      end else if (moved) begin
        read_pointer <= ~read_pointer;
      end
    end

    assign out_data[WIDTH-1:DATA_BITS] = read_pointer ? flags[1] : flags[0];
  end

endmodule
