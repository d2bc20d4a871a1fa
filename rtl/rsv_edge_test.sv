// Luma edge test over the fragments that a pixel's samples reference.
module rsv_edge_test #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [3:0][63:0]      in_fragments,
  input  logic [3:0]            in_referenced,
  input  logic [11:0]           in_threshold,
  output logic                  out_valid,     // three cycles after in_valid
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic                  out_edge
);

  function automatic logic [9:0] luma_code(input logic [15:0] value);
    logic [10:0] significand;
    logic [3:0]  shift;
    logic [9:0]  code;
    significand = {1'b1, value[9:0]};
    shift = 4'(5'd15 - value[14:10]);
    if (value[15] || (value[14:10] == 5'd0)) begin
      code = 10'd0;
    end else if (value[14:10] >= 5'd15) begin
      code = 10'd1023;
    end else begin
      code = 10'(significand >> shift);
    end
    return code;
  endfunction

  // CHANNEL CODES
  logic                  code_valid;
  logic [TAG_WIDTH-1:0]  code_tag;
  logic [3:0]            code_referenced;
  logic [11:0]           code_threshold;
  logic [3:0][2:0][9:0]  codes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      code_tag <= in_tag;
      code_referenced <= in_referenced;
      code_threshold <= in_threshold;
      for (int fragment = 0; fragment < 4; fragment++) begin
        for (int channel = 0; channel < 3; channel++) begin
          codes[fragment][channel] <= luma_code(in_fragments[fragment][16*channel +: 16]);
        end
      end
    end
  end

  // LUMA
  logic                  luma_valid;
  logic [TAG_WIDTH-1:0]  luma_tag;
  logic [3:0]            luma_referenced;
  logic [11:0]           luma_threshold;
  logic [3:0][11:0]      lumas;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
    end else begin
      luma_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      luma_tag <= code_tag;
      luma_referenced <= code_referenced;
      luma_threshold <= code_threshold;
      for (int fragment = 0; fragment < 4; fragment++) begin
        lumas[fragment] <= 12'(codes[fragment][0]) + {1'b0, codes[fragment][1], 1'b0} + 12'(codes[fragment][2]);
      end
    end
  end

  // PAIR DIFFERENCES
  // max - min exceeds the threshold exactly when some referenced pair differs by more than it.
  localparam int PAIRS = 6;
  localparam int FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic                         pair_valid;
  logic [TAG_WIDTH-1:0]         pair_tag;
  logic [PAIRS-1:0]             pair_used;
  logic [11:0]                  pair_threshold;
  logic [PAIRS-1:0][12:0]       differences;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= luma_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      pair_tag <= luma_tag;
      pair_threshold <= luma_threshold;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_used[pair] <= luma_referenced[FIRST[pair]] && luma_referenced[SECOND[pair]];
        differences[pair] <= {1'b0, lumas[FIRST[pair]]} - {1'b0, lumas[SECOND[pair]]};
      end
    end
  end

  // DECISION
  logic signed [13:0] limit;
  logic signed [13:0] wide_difference;
  logic [PAIRS-1:0]   pair_edge;

  assign limit = {2'b00, pair_threshold};

  always_comb begin
    wide_difference = 14'sd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      wide_difference = {differences[pair][12], differences[pair]};
      pair_edge[pair] = pair_used[pair] && ((wide_difference > limit) || (wide_difference < -limit));
    end
  end

  assign out_valid = pair_valid;
  assign out_tag = pair_tag;
  assign out_edge = pair_edge != '0;

endmodule
