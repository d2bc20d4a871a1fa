// Multiply-accumulate array: TAPS lanes of four FP16 channels into 48-bit sums.
module rsv_mac
  import rsv_pkg::*;
#(
  parameter int TAG_WIDTH = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic [TAPS-1:0]        in_lanes,
  input  logic [TAPS-1:0][63:0]  in_fragments,
  input  logic [TAPS-1:0][7:0]   in_weights,
  output logic                   out_valid,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic [3:0][47:0]       out_sums
);

  // STAGE VALIDS
  logic sum_last;
  logic input_valid;
  logic decode_valid;
  logic product_valid;
  logic align_valid;
  logic sum_valid;
  logic sum_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      decode_valid <= 1'b0;
      product_valid <= 1'b0;
      align_valid <= 1'b0;
      sum_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      input_valid <= in_valid;
      decode_valid <= input_valid;
      product_valid <= decode_valid;
      align_valid <= product_valid;
      sum_valid <= align_valid;
      sum_done <= sum_valid && sum_last;
    end
  end

  // CLOCK GATES
  logic input_clock;
  logic decode_clock;
  logic product_clock;
  logic align_clock;
  logic sum_clock;
  logic accumulate_clock;

  rsv_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (input_clock)
  );

  rsv_clock_gate u_gate_decode (
    .clk       (clk),
    .enable    (input_valid),
    .test_mode (test_mode),
    .gated_clk (decode_clock)
  );

  rsv_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (decode_valid),
    .test_mode (test_mode),
    .gated_clk (product_clock)
  );

  rsv_clock_gate u_gate_align (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (align_clock)
  );

  rsv_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (align_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clock)
  );

  rsv_clock_gate u_gate_accumulate (
    .clk       (clk),
    .enable    (sum_valid),
    .test_mode (test_mode),
    .gated_clk (accumulate_clock)
  );

  // INPUT
  // A lane without a tap enters as a zero fragment with weight zero, so it adds nothing and carries no
  // unknown value.
  logic                  input_first;
  logic                  input_last;
  logic [TAG_WIDTH-1:0]  input_tag;
  logic [TAPS-1:0][63:0] input_fragments;
  logic [TAPS-1:0][7:0]  input_weights;

  always_ff @(posedge input_clock) begin
    input_first <= in_first;
    input_last <= in_last;
    input_tag <= in_tag;
    for (int lane = 0; lane < TAPS; lane++) begin
      input_fragments[lane] <= in_lanes[lane] ? in_fragments[lane] : 64'd0;
      input_weights[lane] <= in_lanes[lane] ? in_weights[lane] : 8'd0;
    end
  end

  // DECODE AND SIGN
  logic                           decode_first;
  logic                           decode_last;
  logic [TAG_WIDTH-1:0]           decode_tag;
  logic [TAPS-1:0][3:0][11:0]     significands;      // two's complement, sign applied
  logic [TAPS-1:0][3:0][4:0]      shifts;            // E - 1
  logic [TAPS-1:0][7:0]           weights;
  logic [TAPS-1:0][3:0][11:0]     lane_significands;
  logic [TAPS-1:0][3:0][4:0]      lane_shifts;
  logic [TAPS-1:0][7:0]           lane_weights;
  logic [10:0]                    magnitude;
  logic [4:0]                     exponent;

  always_comb begin
    magnitude = 11'd0;
    exponent = 5'd0;
    for (int lane = 0; lane < TAPS; lane++) begin
      lane_weights[lane] = input_weights[lane];
      for (int channel = 0; channel < 4; channel++) begin
        exponent = input_fragments[lane][16*channel+10 +: 5];
        case (exponent)
          5'd0: begin
            magnitude = {1'b0, input_fragments[lane][16*channel +: 10]};
            lane_shifts[lane][channel] = 5'd0;
          end
          5'd31: begin
            magnitude = 11'd2047;
            lane_shifts[lane][channel] = 5'd29;
          end
          default: begin
            magnitude = {1'b1, input_fragments[lane][16*channel +: 10]};
            lane_shifts[lane][channel] = exponent - 5'd1;
          end
        endcase
        if (input_fragments[lane][16*channel+15]) begin
          lane_significands[lane][channel] = 12'd0 - {1'b0, magnitude};
        end else begin
          lane_significands[lane][channel] = {1'b0, magnitude};
        end
      end
    end
  end

  always_ff @(posedge decode_clock) begin
    decode_first <= input_first;
    decode_last <= input_last;
    decode_tag <= input_tag;
    significands <= lane_significands;
    shifts <= lane_shifts;
    weights <= lane_weights;
  end

  // MULTIPLY
  logic                        product_first;
  logic                        product_last;
  logic [TAG_WIDTH-1:0]        product_tag;
  logic [TAPS-1:0][3:0][19:0]  products;
  logic [TAPS-1:0][3:0][4:0]   product_shifts;

  always_ff @(posedge product_clock) begin
    product_first <= decode_first;
    product_last <= decode_last;
    product_tag <= decode_tag;
    product_shifts <= shifts;
    for (int lane = 0; lane < TAPS; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        products[lane][channel] <= 20'(signed'(significands[lane][channel]) * signed'(weights[lane]));
      end
    end
  end

  // ALIGN AND PAIR
  // With an odd lane count the last pair holds one lane.
  localparam int PAIRS = (TAPS + 1) / 2;

  logic                         align_first;
  logic                         align_last;
  logic [TAG_WIDTH-1:0]         align_tag;
  logic [TAPS-1:0][3:0][47:0]   shifted;
  logic [PAIRS-1:0][3:0][47:0]  pair_total;
  logic [PAIRS-1:0][3:0][47:0]  pair_sums;

  always_comb begin
    pair_total = '0;
    for (int lane = 0; lane < TAPS; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        shifted[lane][channel] = {{28{products[lane][channel][19]}}, products[lane][channel]} << product_shifts[lane][channel];
        pair_total[lane / 2][channel] = pair_total[lane / 2][channel] + shifted[lane][channel];
      end
    end
  end

  always_ff @(posedge align_clock) begin
    align_first <= product_first;
    align_last <= product_last;
    align_tag <= product_tag;
    pair_sums <= pair_total;
  end

  // ADD TREE
  logic                  sum_first;
  logic [TAG_WIDTH-1:0]  sum_tag;
  logic [3:0][47:0]      sums;
  logic [3:0][47:0]      lane_total;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      lane_total[channel] = 48'd0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        lane_total[channel] = lane_total[channel] + pair_sums[pair][channel];
      end
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_first <= align_first;
    sum_last <= align_last;
    sum_tag <= align_tag;
    sums <= lane_total;
  end

  // ACCUMULATE
  logic [TAG_WIDTH-1:0]  accumulate_tag;
  logic [3:0][47:0]      accumulators;

  always_ff @(posedge accumulate_clock) begin
    accumulate_tag <= sum_tag;
    for (int channel = 0; channel < 4; channel++) begin
      accumulators[channel] <= sum_first ? sums[channel] : accumulators[channel] + sums[channel];
    end
  end

  assign out_valid = sum_done;
  assign out_tag = accumulate_tag;
  assign out_sums = accumulators;

endmodule
