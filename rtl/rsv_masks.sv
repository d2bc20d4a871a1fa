// Fragment masks, tag, filter set and outside flags of one slot.
module rsv_masks (
  input  logic              clk,
  input  logic              test_mode,
  input  logic [3:0]        load,          // beat 0 to 3 of a frame into this slot
  input  logic [255:0]      beat_data,
  output logic [63:0][7:0]  tile_masks,
  output logic [35:0][7:0]  ring_masks,
  output logic              tag,
  output logic              filter_set,
  output logic [3:0]        outside       // north, south, west, east
);

  logic [3:0]        beat_clock;
  logic [31:0][7:0]  lower_masks;
  logic [31:0][7:0]  upper_masks;
  logic [31:0][7:0]  edge_masks;
  logic [3:0][7:0]   corner_masks;

  // CLOCK GATES
  rsv_clock_gate u_gate_lower (
    .clk       (clk),
    .enable    (load[0]),
    .test_mode (test_mode),
    .gated_clk (beat_clock[0])
  );

  rsv_clock_gate u_gate_upper (
    .clk       (clk),
    .enable    (load[1]),
    .test_mode (test_mode),
    .gated_clk (beat_clock[1])
  );

  rsv_clock_gate u_gate_edge (
    .clk       (clk),
    .enable    (load[2]),
    .test_mode (test_mode),
    .gated_clk (beat_clock[2])
  );

  rsv_clock_gate u_gate_corner (
    .clk       (clk),
    .enable    (load[3]),
    .test_mode (test_mode),
    .gated_clk (beat_clock[3])
  );

  // BEATS
  always_ff @(posedge beat_clock[0]) begin
    lower_masks <= beat_data;
  end

  always_ff @(posedge beat_clock[1]) begin
    upper_masks <= beat_data;
  end

  always_ff @(posedge beat_clock[2]) begin
    edge_masks <= beat_data;
  end

  always_ff @(posedge beat_clock[3]) begin
    corner_masks <= beat_data[31:0];
    tag <= beat_data[32];
    filter_set <= beat_data[33];
    outside <= beat_data[37:34];
  end

  assign tile_masks = {upper_masks, lower_masks};
  assign ring_masks = {corner_masks, edge_masks};

endmodule
