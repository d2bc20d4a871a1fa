// Tile frame intake: masks, plane counts, bank writes and queue entries.
module rsv_fill
  import rsv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   beat_valid,
  input  logic                   beat_sop,
  input  logic                   beat_eop,
  input  logic [255:0]           beat_data,
  input  logic [1:0]             slot_free,
  output logic                   frame_start,
  output logic                   frame_slot,
  output logic                   frame_active,
  output logic [1:0]             slot_filled,
  output logic [1:0][6:0]        pixel_count,
  output logic [1:0][63:0][7:0]  tile_masks,
  output logic [1:0][35:0][7:0]  ring_masks,
  output logic [1:0]             tile_tag,
  output logic [1:0]             tile_set,
  output logic [1:0][3:0]        tile_outside,
  output logic [7:0]             bank_valid,
  output logic [7:0][6:0]        bank_addr,
  output logic [7:0][63:0]       bank_data,
  output logic [1:0]             push_valid,
  output logic [1:0][14:0]       push_data,      // mask, pixel, slot
  input  logic [1:0]             push_ready
);

  localparam logic [2:0] BEAT_REGION = 3'd4;
  localparam logic [3:0] SEGMENT_ABOVE = 4'd8;
  localparam logic [3:0] SEGMENT_BELOW = 4'd9;
  localparam logic [3:0] SEGMENT_WEST = 4'd10;
  localparam logic [3:0] SEGMENT_EAST = 4'd11;
  localparam logic [3:0] SEGMENT_CORNERS = 4'd12;
  localparam logic [3:0] SEGMENT_NONE = 4'd13;

  // FUNCTIONS
  function automatic logic [1:0] highest(input logic [7:0] mask);
    logic [1:0] result;
    result = mask[1:0];
    for (int sample = 1; sample < 4; sample++) begin
      if (mask[2*sample +: 2] > result) begin
        result = mask[2*sample +: 2];
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] highest_of_eight(input logic [63:0] masks);
    logic [1:0] result;
    result = 2'd0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (highest(masks[8*pixel +: 8]) > result) begin
        result = highest(masks[8*pixel +: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [6:0] region_word(input logic [3:0] column, input logic [3:0] row);
    return 7'(row) * 7'd10 + 7'(column);
  endfunction

  // FRAME
  // The frame names its slot only in beat 3, after the masks have to be stored, so the slice takes a free
  // slot of its own at beat 0 and keeps the frame's slot bit as the tag that pix_slot returns.
  logic        receiving;
  logic        fill_slot;          // slot of the latest frame
  logic [2:0]  beat_index;
  logic [1:0]  frame_ended;
  logic        free_choice;
  logic        start_beat;
  logic        next_beat;
  logic        beat_slot;
  logic [2:0]  beat_number;
  logic        beat_taken;
  logic        region_beat;

  assign free_choice = !slot_free[0];
  assign start_beat = beat_valid && beat_sop && !receiving && (slot_free != 2'b00);
  assign next_beat = beat_valid && receiving;
  assign beat_slot = start_beat ? free_choice : fill_slot;
  assign beat_number = start_beat ? 3'd0 : beat_index;
  assign beat_taken = start_beat || next_beat;
  assign region_beat = next_beat && (beat_index == BEAT_REGION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      fill_slot <= 1'b0;
      beat_index <= 3'd0;
      frame_ended <= 2'b00;
    end else if (start_beat) begin
      receiving <= !beat_eop;
      fill_slot <= free_choice;
      beat_index <= 3'd1;
      frame_ended[free_choice] <= beat_eop;
    end else if (next_beat) begin
      receiving <= !beat_eop;
      if (beat_index != BEAT_REGION) begin
        beat_index <= beat_index + 3'd1;
      end
      if (beat_eop) begin
        frame_ended[fill_slot] <= 1'b1;
      end
    end
  end

  assign frame_start = start_beat;
  assign frame_slot = free_choice;
  assign frame_active = receiving;

  // MASK STORES
  logic [1:0][3:0] mask_load;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int beat = 0; beat < 4; beat++) begin
        mask_load[slot][beat] = beat_taken && (beat_slot == 1'(slot)) && (beat_number == 3'(beat));
      end
    end
  end

  rsv_masks u_masks_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .load       (mask_load[0]),
    .beat_data  (beat_data),
    .tile_masks (tile_masks[0]),
    .ring_masks (ring_masks[0]),
    .tag        (tile_tag[0]),
    .filter_set (tile_set[0]),
    .outside    (tile_outside[0])
  );

  rsv_masks u_masks_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .load       (mask_load[1]),
    .beat_data  (beat_data),
    .tile_masks (tile_masks[1]),
    .ring_masks (ring_masks[1]),
    .tag        (tile_tag[1]),
    .filter_set (tile_set[1]),
    .outside    (tile_outside[1])
  );

  // PLANE COUNTS
  logic [SEGMENTS-1:0][2:0] planes;
  logic [3:0][1:0]          ring_highest;      // above, below, west, east
  logic [3:0]               beat_outside;
  logic [3:0]               corner_inside;
  logic [2:0]               corner_planes;

  assign beat_outside = beat_data[37:34];
  assign corner_inside[0] = !beat_outside[0] && !beat_outside[2];
  assign corner_inside[1] = !beat_outside[0] && !beat_outside[3];
  assign corner_inside[2] = !beat_outside[1] && !beat_outside[2];
  assign corner_inside[3] = !beat_outside[1] && !beat_outside[3];

  always_comb begin
    corner_planes = 3'd0;
    for (int corner = 0; corner < 4; corner++) begin
      if (corner_inside[corner] && (3'(highest(beat_data[8*corner +: 8])) + 3'd1 > corner_planes)) begin
        corner_planes = 3'(highest(beat_data[8*corner +: 8])) + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && (beat_number == 3'd0)) begin
      for (int row = 0; row < 4; row++) begin
        planes[row] <= 3'(highest_of_eight(beat_data[64*row +: 64])) + 3'd1;
      end
    end
    if (beat_taken && (beat_number == 3'd1)) begin
      for (int row = 0; row < 4; row++) begin
        planes[row + 4] <= 3'(highest_of_eight(beat_data[64*row +: 64])) + 3'd1;
      end
    end
    if (beat_taken && (beat_number == 3'd2)) begin
      for (int side = 0; side < 4; side++) begin
        ring_highest[side] <= highest_of_eight(beat_data[64*side +: 64]);
      end
    end
    if (beat_taken && (beat_number == 3'd3)) begin
      for (int side = 0; side < 4; side++) begin
        planes[8 + side] <= beat_outside[side] ? 3'd0 : 3'(ring_highest[side]) + 3'd1;
      end
      planes[12] <= corner_planes;
    end
  end

  // REGION WALK
  logic [3:0] segment;
  logic [1:0] plane;
  logic       half;
  logic [3:0] next_segment;
  logic [2:0] segment_planes;

  assign segment_planes = (segment < 4'(SEGMENTS)) ? planes[segment] : 3'd0;

  always_comb begin
    next_segment = SEGMENT_NONE;
    for (int later = SEGMENTS - 1; later >= 0; later--) begin
      if ((4'(later) > segment) && (planes[later] != 3'd0)) begin
        next_segment = 4'(later);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment <= 4'd0;
      plane <= 2'd0;
      half <= 1'b0;
    end else if (beat_taken && (beat_number == 3'd3)) begin
      segment <= 4'd0;
      plane <= 2'd0;
      half <= 1'b0;
    end else if (region_beat) begin
      half <= !half;
      if (half) begin
        if (3'(plane) + 3'd1 >= segment_planes) begin
          segment <= next_segment;
          plane <= 2'd0;
        end else begin
          plane <= plane + 2'd1;
        end
      end
    end
  end

  // BANK WRITES
  // The corners (8,-1) and (-1,8) share a bank, so (-1,8) waits for the zero beat that follows.
  logic [63:0]      corner_hold;
  logic [3:0]       local_valid;
  logic [3:0][6:0]  local_addr;
  logic [3:0][63:0] local_data;
  logic [1:0]       segment_base;
  logic [1:0]       pick;
  logic [3:0]       place;

  always_comb begin
    case (segment)
      SEGMENT_ABOVE: segment_base = 2'd3;
      SEGMENT_BELOW: segment_base = 2'd0;
      SEGMENT_WEST: segment_base = 2'd3;
      SEGMENT_EAST: segment_base = 2'd0;
      default: segment_base = segment[1:0];
    endcase
  end

  always_comb begin
    local_valid = '0;
    local_addr = '0;
    local_data = '0;
    pick = 2'd0;
    place = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      pick = 2'(bank) - plane - segment_base;
      place = {1'b0, half, pick} + 4'd1;
      if (segment == SEGMENT_CORNERS) begin
        if (!half && (2'(bank) == plane + 2'd2)) begin
          local_valid[bank] = region_beat;
          local_addr[bank] = region_word(4'd0, 4'd0);
          local_data[bank] = beat_data[63:0];
        end
        if (!half && (2'(bank) == plane + 2'd3)) begin
          local_valid[bank] = region_beat;
          local_addr[bank] = region_word(4'd9, 4'd0);
          local_data[bank] = beat_data[127:64];
        end
        if (!half && (2'(bank) == plane)) begin
          local_valid[bank] = region_beat;
          local_addr[bank] = region_word(4'd9, 4'd9);
          local_data[bank] = beat_data[255:192];
        end
        if (half && (2'(bank) == plane + 2'd3)) begin
          local_valid[bank] = region_beat;
          local_addr[bank] = region_word(4'd0, 4'd9);
          local_data[bank] = corner_hold;
        end
      end else if (segment < SEGMENT_CORNERS) begin
        local_valid[bank] = region_beat;
        local_data[bank] = beat_data[64*pick +: 64];
        case (segment)
          SEGMENT_ABOVE: local_addr[bank] = region_word(place, 4'd0);
          SEGMENT_BELOW: local_addr[bank] = region_word(place, 4'd9);
          SEGMENT_WEST: local_addr[bank] = region_word(4'd0, place);
          SEGMENT_EAST: local_addr[bank] = region_word(4'd9, place);
          default: local_addr[bank] = region_word(place, segment + 4'd1);
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (region_beat && (segment == SEGMENT_CORNERS) && !half) begin
      corner_hold <= beat_data[191:128];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_valid[bank] = local_valid[bank % 4] && (fill_slot == 1'(bank / 4));
      bank_addr[bank] = local_addr[bank % 4];
      bank_data[bank] = local_data[bank % 4];
    end
  end

  // QUEUE ENTRIES
  // Queue 0 takes pixels whose highest fragment is 1, queue 1 those of 2 or 3. Each queue serves the
  // older slot first, so that a queue never holds a later tile's pixel before an earlier one's.
  logic [1:0][1:0][63:0] pending;          // queue, slot
  logic [1:0][1:0]       pending_any;      // a cycle late, which only costs a cycle of picking
  logic [1:0][31:0]      beat_class;       // queue, pixel of the beat
  logic [1:0][1:0][63:0] lowest;
  logic [1:0][1:0][5:0]  lowest_index;
  logic [1:0]            pick_from;
  logic [1:0]            advance;
  logic [1:0]            picking;
  logic [1:0][1:0]       clearing;
  logic                  mask_beat;
  logic                  mask_beat_seen;   // a mask beat in the cycle before
  logic                  pending_change;
  logic                  pending_clock;
  logic [1:0]            pick_valid;
  logic [1:0]            pick_slot;
  logic [1:0][5:0]       pick_pixel;

  always_comb begin
    for (int pixel = 0; pixel < 32; pixel++) begin
      beat_class[0][pixel] = highest(beat_data[8*pixel +: 8]) == 2'd1;
      beat_class[1][pixel] = highest(beat_data[8*pixel +: 8]) >= 2'd2;
    end
  end

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      for (int slot = 0; slot < 2; slot++) begin
        lowest[queue][slot] = pending[queue][slot] & (~pending[queue][slot] + 64'd1);
        lowest_index[queue][slot] = 6'd0;
        for (int pixel = 0; pixel < 64; pixel++) begin
          if (lowest[queue][slot][pixel]) begin
            lowest_index[queue][slot] = lowest_index[queue][slot] | 6'(pixel);
          end
        end
      end
      pick_from[queue] = pending_any[queue][!fill_slot] ? !fill_slot : fill_slot;
      advance[queue] = !pick_valid[queue] || push_ready[queue];
      picking[queue] = advance[queue] && (pending[queue][pick_from[queue]] != 64'd0);
      for (int slot = 0; slot < 2; slot++) begin
        clearing[queue][slot] = picking[queue] && (pick_from[queue] == 1'(slot));
      end
    end
  end

  // Synthesis leaves bits that are set and cleared one by one on the free clock, so the pending masks
  // have a clock gate of their own. A pick needs a word that is not zero, which pending_any shows a cycle
  // late: the gate opens in reset, on a mask beat, in the cycle after one and while any word is pending.
  assign mask_beat = (mask_load[0][1:0] != 2'b00) || (mask_load[1][1:0] != 2'b00);
  assign pending_change = !rst_n || mask_beat || mask_beat_seen || (pending_any != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_beat_seen <= 1'b0;
    end else begin
      mask_beat_seen <= mask_beat;
    end
  end

  rsv_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (pending_change),
    .test_mode (test_mode),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        for (int slot = 0; slot < 2; slot++) begin
          pending[queue][slot] <= (pending[queue][slot] & ~(clearing[queue][slot] ? lowest[queue][slot] : 64'd0))
                                  | {32'd0, mask_load[slot][0] ? beat_class[queue] : 32'd0}
                                  | {mask_load[slot][1] ? beat_class[queue] : 32'd0, 32'd0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_any <= '0;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        for (int slot = 0; slot < 2; slot++) begin
          pending_any[queue][slot] <= pending[queue][slot] != 64'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 2'b00;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        if (advance[queue]) begin
          pick_valid[queue] <= picking[queue];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      if (picking[queue]) begin
        pick_slot[queue] <= pick_from[queue];
        pick_pixel[queue] <= lowest_index[queue][pick_from[queue]];
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      push_valid[queue] = pick_valid[queue];
      push_data[queue] = {tile_masks[pick_slot[queue]][pick_pixel[queue]], pick_pixel[queue], pick_slot[queue]};
    end
  end

  // SLOT COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (start_beat && (free_choice == 1'(slot))) begin
          pixel_count[slot] <= 7'd0;
        end else begin
          pixel_count[slot] <= pixel_count[slot]
                               + 7'(clearing[0][slot])
                               + 7'(clearing[1][slot]);
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_filled[slot] = frame_ended[slot]
                          && (pending[0][slot] == 64'd0)
                          && (pending[1][slot] == 64'd0)
                          && !(pick_valid[0] && (pick_slot[0] == 1'(slot)))
                          && !(pick_valid[1] && (pick_slot[1] == 1'(slot)));
    end
  end

endmodule
