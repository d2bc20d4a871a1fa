// Accumulator sums to an FP16 pixel, rounded to nearest even and saturated.
module rsv_normalize #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  in_valid,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [3:0][47:0]      in_sums,
  output logic                  out_valid,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [63:0]           out_pixel
);

  localparam logic [4:0]  SUBNORMAL_SHIFT = 5'd30;
  localparam logic [15:0] FIRST_INFINITE = 16'h7C00;
  localparam logic [14:0] LARGEST_FINITE = 15'h7BFF;

  // STAGE VALIDS
  logic magnitude_valid;
  logic leading_valid;
  logic shifted_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      leading_valid <= 1'b0;
      shifted_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      leading_valid <= magnitude_valid;
      shifted_valid <= leading_valid;
      out_valid <= shifted_valid;
    end
  end

  // CLOCK GATES
  logic magnitude_clock;
  logic leading_clock;
  logic shifted_clock;
  logic round_clock;

  rsv_clock_gate u_gate_magnitude (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (magnitude_clock)
  );

  rsv_clock_gate u_gate_leading (
    .clk       (clk),
    .enable    (magnitude_valid),
    .test_mode (test_mode),
    .gated_clk (leading_clock)
  );

  rsv_clock_gate u_gate_shifted (
    .clk       (clk),
    .enable    (leading_valid),
    .test_mode (test_mode),
    .gated_clk (shifted_clock)
  );

  rsv_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (shifted_valid),
    .test_mode (test_mode),
    .gated_clk (round_clock)
  );

  // MAGNITUDE
  logic [TAG_WIDTH-1:0]  magnitude_tag;
  logic [3:0]            negative;
  logic [3:0][47:0]      magnitudes;

  always_ff @(posedge magnitude_clock) begin
    magnitude_tag <= in_tag;
    for (int channel = 0; channel < 4; channel++) begin
      negative[channel] <= in_sums[channel][47];
      magnitudes[channel] <= in_sums[channel][47] ? 48'd0 - in_sums[channel] : in_sums[channel];
    end
  end

  // LEADING ZEROS
  // The shift stops at 30, where bit 17 reaches the top: below that the result is subnormal.
  logic [TAG_WIDTH-1:0]  leading_tag;
  logic [3:0]            leading_negative;
  logic [3:0][47:0]      leading_magnitudes;
  logic [3:0][4:0]       leading_shifts;
  logic [3:0][4:0]       shift_needed;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      shift_needed[channel] = SUBNORMAL_SHIFT;
      for (int bit_index = 17; bit_index < 48; bit_index++) begin
        if (magnitudes[channel][bit_index]) begin
          shift_needed[channel] = 5'(47 - bit_index);
        end
      end
    end
  end

  always_ff @(posedge leading_clock) begin
    leading_tag <= magnitude_tag;
    leading_negative <= negative;
    leading_magnitudes <= magnitudes;
    leading_shifts <= shift_needed;
  end

  // NORMALIZE
  logic [TAG_WIDTH-1:0]  shifted_tag;
  logic [3:0]            shifted_negative;
  logic [3:0][4:0]       exponent_base;
  logic [3:0][10:0]      mantissas;
  logic [3:0]            round_bits;
  logic [3:0]            sticky_bits;
  logic [3:0][47:0]      normalized;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      normalized[channel] = leading_magnitudes[channel] << leading_shifts[channel];
    end
  end

  always_ff @(posedge shifted_clock) begin
    shifted_tag <= leading_tag;
    shifted_negative <= leading_negative;
    for (int channel = 0; channel < 4; channel++) begin
      exponent_base[channel] <= SUBNORMAL_SHIFT - leading_shifts[channel];
      mantissas[channel] <= normalized[channel][47:37];
      round_bits[channel] <= normalized[channel][36];
      sticky_bits[channel] <= normalized[channel][35:0] != 36'd0;
    end
  end

  // ROUND AND SATURATE
  // The mantissa's leading one adds to the exponent field, and a rounding carry moves it on.
  logic [3:0][15:0] codes;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      codes[channel] = {1'b0, exponent_base[channel], 10'd0}
                       + 16'(mantissas[channel])
                       + 16'(round_bits[channel] && (sticky_bits[channel] || mantissas[channel][0]));
    end
  end

  always_ff @(posedge round_clock) begin
    out_tag <= shifted_tag;
    for (int channel = 0; channel < 4; channel++) begin
      out_pixel[16*channel+15] <= shifted_negative[channel];
      out_pixel[16*channel +: 15] <= (codes[channel] >= FIRST_INFINITE) ? LARGEST_FINITE : codes[channel][14:0];
    end
  end

endmodule
