// Shared sizes of the Fisher-RSV engine and slice.
package rsv_pkg;

  // SIZING
  parameter int TAPS = 4;              // sample taps per array cycle, 2 to 4

  // SLICES AND CHAINS
  localparam int SLICES = 6;
  localparam int SLICE_CHAINS = 8;
  localparam int ENGINE_CHAINS = 24;   // 23 on clk, one on clk_reg
  localparam int SCAN_PORTS = SLICES * SLICE_CHAINS + ENGINE_CHAINS;

  // REQUEST KINDS
  localparam logic [2:0] KIND_MASK_BLOCK = 3'd0;
  localparam logic [2:0] KIND_RING_MASKS = 3'd1;
  localparam logic [2:0] KIND_FRAG_ROW = 3'd2;
  localparam logic [2:0] KIND_FRAG_COLUMN = 3'd3;
  localparam logic [2:0] KIND_CORNERS = 3'd4;

  // TAG SINKS
  localparam logic [2:0] SINK_CLASSIFIER = 3'd0;
  localparam logic [2:0] SINK_BROADCAST = 3'd1;
  localparam logic [2:0] SINK_SLICE0 = 3'd2;

  // REGION
  localparam int SEGMENTS = 13;        // rows 0..7, above, below, west, east, corners
  localparam int TAP_WORDS = 9;
  localparam int THRESHOLD_WORD = 9;

endpackage
