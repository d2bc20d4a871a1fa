// Return router: registered read return, routed by tag to the classifier, broadcast unit or tile trunk.
module rsv_return_router
  import rsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // read return port
  input  logic         rdret_valid,
  output logic         rdret_ready,
  input  logic [511:0] rdret_data,
  input  logic [7:0]   rdret_tag,

  // classifier and broadcast unit
  output logic [511:0] return_data,
  output logic         classifier_valid,
  output logic         classifier_ring,
  output logic [3:0]   classifier_flags,
  output logic         broadcast_write,
  output logic [4:0]   broadcast_tag,

  // tile trunk
  output logic         trunk_valid,
  output logic [2:0]   trunk_slice,
  output logic         trunk_sop,
  output logic         trunk_eop,
  output logic [511:0] trunk_data,

  // picked tiles
  input  logic         pick_valid,
  input  logic [2:0]   pick_slice,
  input  logic         pick_slot,
  input  logic         pick_set,
  input  logic [3:0]   pick_flags
);

  localparam int OVERLAY_LSB = 288;    // tile beat 3, bit 32

  // INPUT REGISTER
  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic [511:0] beat_data;
  logic [2:0]   beat_sink;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdret_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rdret_ready <= 1'b1;
      beat_valid <= rdret_valid & rdret_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= rdret_tag;
    beat_data <= rdret_data;
  end

  assign beat_sink = beat_tag[7:5];

  // ROUTING
  assign return_data = beat_data;
  // Mask-block beats carry no flags in their tag; one that does is a walker spacer and is dropped.
  assign classifier_valid = beat_valid & (beat_sink == SINK_CLASSIFIER) & (beat_tag[0] | (beat_tag[4:1] == 4'd0));
  assign classifier_ring = beat_tag[0];
  assign classifier_flags = beat_tag[4:1];
  assign broadcast_write = beat_valid & (beat_sink == SINK_BROADCAST);
  assign broadcast_tag = beat_tag[4:0];

  assign trunk_valid = beat_valid & (beat_sink >= SINK_SLICE0);
  assign trunk_slice = beat_sink - SINK_SLICE0;
  assign trunk_sop = beat_tag[4];
  assign trunk_eop = beat_tag[3];

  // TILE OVERLAYS
  // Each slice has at most two picked tiles whose ring-mask beat has not yet returned.
  logic [SLICES-1:0][1:0][5:0] overlay_entry;
  logic [SLICES-1:0]           overlay_write_pointer;
  logic [SLICES-1:0]           overlay_read_pointer;
  logic [SLICES-1:0]           ring_next;
  logic [SLICES-1:0]           slice_beat;
  logic                        ring_beat;
  logic [5:0]                  overlay;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_beat[s] = trunk_valid & (trunk_slice == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlay_write_pointer <= '0;
      overlay_read_pointer <= '0;
      ring_next <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (pick_valid && pick_slice == 3'(s)) begin
          overlay_write_pointer[s] <= ~overlay_write_pointer[s];
        end
        if (slice_beat[s]) begin
          ring_next[s] <= trunk_sop;
          if (ring_next[s]) begin
            overlay_read_pointer[s] <= ~overlay_read_pointer[s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (pick_valid && pick_slice == 3'(s)) begin
        overlay_entry[s][overlay_write_pointer[s]] <= {pick_flags, pick_set, pick_slot};
      end
    end
  end

  always_comb begin
    ring_beat = 1'b0;
    overlay = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_beat[s]) begin
        ring_beat = ring_next[s];
        overlay = overlay_entry[s][overlay_read_pointer[s]];
      end
    end
  end

  always_comb begin
    trunk_data = beat_data;
    if (ring_beat) begin
      trunk_data[OVERLAY_LSB +: 6] = overlay;
    end
  end

endmodule
