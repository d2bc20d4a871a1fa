// Per-sample fragment choice and the spread of a four-sample group over TAPS lanes.
module rsv_tap_select
  import rsv_pkg::*;
(
  input  logic [3:0][63:0]        neighbour_words,   // bank order
  input  logic [3:0][1:0]         sample_banks,      // bank holding each sample's fragment
  input  logic [3:0][63:0]        centre_fragments,  // sample order
  input  logic                    from_centre,
  input  logic [3:0][7:0]         group_weights,
  input  logic [3:0][63:0]        held_fragments,    // previous group, for a lane that straddles
  input  logic [3:0][7:0]         held_weights,
  input  logic [1:0]              phase,             // first sample of the cycle
  output logic [3:0][63:0]        group_fragments,
  output logic [TAPS-1:0][63:0]   lane_fragments,
  output logic [TAPS-1:0][7:0]    lane_weights
);

  // GROUP
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      if (from_centre) begin
        group_fragments[sample] = centre_fragments[sample];
      end else begin
        group_fragments[sample] = neighbour_words[sample_banks[sample]];
      end
    end
  end

  // LANES
  logic [2:0] position;

  always_comb begin
    position = 3'd0;
    for (int lane = 0; lane < TAPS; lane++) begin
      position = 3'(phase) + 3'(lane);
      if (position < 3'd4 && phase != 2'd0) begin
        lane_fragments[lane] = held_fragments[position[1:0]];
        lane_weights[lane] = held_weights[position[1:0]];
      end else begin
        lane_fragments[lane] = group_fragments[position[1:0]];
        lane_weights[lane] = group_weights[position[1:0]];
      end
    end
  end

endmodule
