// Pixel scheduling: centre reads, edge decisions, tap sequencing and result write-back.
module rsv_scheduler
  import rsv_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             next_valid,       // oldest ready slot, in arrival order
  input  logic                             next_slot,
  output logic                             take,
  input  logic [1:0][6:0]                  pixel_count,
  output logic [1:0]                       compute_done,
  input  logic [1:0][63:0][7:0]            tile_masks,
  input  logic [1:0][35:0][7:0]            ring_masks,
  input  logic [1:0]                       tile_set,
  input  logic [1:0][3:0]                  tile_outside,
  input  logic [1:0][TAP_WORDS-1:0][31:0]  weight_words,
  input  logic [1:0][11:0]                 thresholds,
  input  logic [1:0]                       head_valid,
  input  logic [1:0][14:0]                 head_data,        // mask, pixel, slot
  output logic [1:0]                       pop,
  output logic [7:0]                       bank_valid,
  output logic [7:0]                       bank_open,        // every request of bank_valid, earlier
  output logic [7:0]                       bank_write,
  output logic [7:0][6:0]                  bank_addr,
  output logic [63:0]                      bank_data,
  input  logic [7:0][63:0]                 bank_read_data,
  output logic                             array_valid,
  output logic                             array_first,
  output logic                             array_last,
  output logic [6:0]                       array_tag,        // slot, pixel
  output logic [TAPS-1:0]                  array_lanes,
  output logic [TAPS-1:0][63:0]            array_fragments,
  output logic [TAPS-1:0][7:0]             array_weights,
  input  logic                             result_valid,
  input  logic [6:0]                       result_tag,
  input  logic [63:0]                      result_pixel,
  output logic [2:0]                       taps_consumed,
  output logic                             refund
);

  localparam int ENTRIES = 4;
  localparam bit ALIGNED = (TAPS == 4);
  localparam int CYCLE_BITS = ALIGNED ? 4 : 5;      // array cycles of an edge pixel, 9 to 18
  localparam logic [5:0] BOX_TAPS = 6'd4;
  localparam logic [5:0] EDGE_TAPS = 6'd36;
  localparam logic [5:0] LANE_COUNT = 6'(TAPS);
  localparam logic [7:0] BOX_WEIGHT = 8'd32;
  localparam logic [3:0] CENTRE_POSITION = 4'd4;
  localparam logic [6:0] RESULT_BASE = 7'd100;

  function automatic logic [6:0] region_word(input logic [3:0] column, input logic [3:0] row);
    return 7'(row) * 7'd10 + 7'(column);
  endfunction

  function automatic logic [3:0] referenced_banks(input logic [7:0] mask, input logic [1:0] rotation);
    logic [3:0] banks;
    logic [1:0] bank;
    banks = 4'd0;
    for (int sample = 0; sample < 4; sample++) begin
      bank = mask[2*sample +: 2] + rotation;
      banks[bank] = 1'b1;
    end
    return banks;
  endfunction

  // REGION MASKS
  // Indexed by row + 1 and column + 1, as the words are; rows and columns past 9 read zero.
  logic [1:0][15:0][15:0][7:0] region_masks;

  always_comb begin
    region_masks = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int place = 1; place <= 8; place++) begin
        for (int column = 1; column <= 8; column++) begin
          region_masks[slot][place][column] = tile_masks[slot][8*(place-1) + column - 1];
        end
        region_masks[slot][0][place] = ring_masks[slot][place - 1];
        region_masks[slot][9][place] = ring_masks[slot][8 + place - 1];
        region_masks[slot][place][0] = ring_masks[slot][16 + place - 1];
        region_masks[slot][place][9] = ring_masks[slot][24 + place - 1];
      end
      region_masks[slot][0][0] = ring_masks[slot][32];
      region_masks[slot][0][9] = ring_masks[slot][33];
      region_masks[slot][9][0] = ring_masks[slot][34];
      region_masks[slot][9][9] = ring_masks[slot][35];
    end
  end

  // WEIGHT TABLE
  logic [1:0][15:0][31:0] weight_table;

  always_comb begin
    weight_table = '0;
    for (int set_index = 0; set_index < 2; set_index++) begin
      for (int word = 0; word < TAP_WORDS; word++) begin
        weight_table[set_index][word] = weight_words[set_index][word];
      end
    end
  end

  // WRITE-BACK
  // A result is written in the cycle it leaves the array; a read of its slot waits that cycle.
  logic        write_valid;
  logic        write_slot;
  logic [2:0]  write_column;
  logic [2:0]  write_row;
  logic [1:0]  write_bank;
  logic [6:0]  write_word;

  assign write_valid = result_valid;
  assign write_slot = result_tag[6];
  assign write_column = result_tag[2:0];
  assign write_row = result_tag[5:3];
  assign write_bank = write_column[1:0] + write_row[1:0];
  assign write_word = RESULT_BASE + 7'({write_row, write_column[2]});

  // CENTRE BUFFER
  logic [ENTRIES-1:0]             entry_slot;
  logic [ENTRIES-1:0][5:0]        entry_pixel;
  logic [ENTRIES-1:0][7:0]        entry_mask;
  logic [ENTRIES-1:0][1:0]        entry_rotation;
  logic [ENTRIES-1:0]             entry_decided;
  logic [ENTRIES-1:0]             entry_edge;
  logic [ENTRIES-1:0][3:0][63:0]  entry_fragments;   // sample order
  logic [1:0]                     allocate_pointer;
  logic [1:0]                     head_pointer;
  logic [2:0]                     entry_count;

  // FRONT END
  logic        front_active;
  logic        front_slot;
  logic [6:0]  front_remaining;
  logic        pop_prefer;
  logic [1:0]  head_match;
  logic        pop_queue;
  logic [5:0]  popped_pixel;
  logic [7:0]  popped_mask;
  logic [1:0]  popped_rotation;
  logic [3:0]  popped_banks;
  logic [6:0]  popped_word;
  logic        centre_issue;
  logic        neighbour_issue;
  logic        sequence_slot;

  assign take = !front_active && next_valid;

  always_comb begin
    for (int queue = 0; queue < 2; queue++) begin
      head_match[queue] = head_valid[queue] && (head_data[queue][0] == front_slot);
    end
  end

  assign pop_queue = (head_match == 2'b11) ? pop_prefer : head_match[1];
  assign popped_pixel = head_data[pop_queue][6:1];
  assign popped_mask = head_data[pop_queue][14:7];
  assign popped_rotation = popped_pixel[1:0] + popped_pixel[4:3];
  assign popped_banks = referenced_banks(popped_mask, popped_rotation);
  assign popped_word = region_word({1'b0, popped_pixel[2:0]} + 4'd1, {1'b0, popped_pixel[5:3]} + 4'd1);

  assign centre_issue = front_active
                        && (head_match != 2'b00)
                        && (entry_count != 3'(ENTRIES))
                        && !(write_valid && (write_slot == front_slot))
                        && !(neighbour_issue && (sequence_slot == front_slot));

  assign pop[0] = centre_issue && !pop_queue;
  assign pop[1] = centre_issue && pop_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_slot <= 1'b0;
      front_remaining <= 7'd0;
      pop_prefer <= 1'b0;
    end else if (take) begin
      front_active <= pixel_count[next_slot] != 7'd0;
      front_slot <= next_slot;
      front_remaining <= pixel_count[next_slot];
    end else if (centre_issue) begin
      front_active <= front_remaining != 7'd1;
      front_remaining <= front_remaining - 7'd1;
      pop_prefer <= !pop_queue;
    end
  end

  // CENTRE READS
  logic             centre_valid1;
  logic             centre_valid2;
  logic             centre_valid3;
  logic [1:0]       centre_entry1;
  logic [1:0]       centre_entry2;
  logic [1:0]       centre_entry3;
  logic             centre_clock;
  logic [3:0][63:0] centre_words;        // bank order
  logic [7:0]       centre_mask;
  logic [1:0]       centre_rotation;
  logic [3:0][1:0]  centre_sample_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid1 <= 1'b0;
      centre_valid2 <= 1'b0;
      centre_valid3 <= 1'b0;
    end else begin
      centre_valid1 <= centre_issue;
      centre_valid2 <= centre_valid1;
      centre_valid3 <= centre_valid2;
    end
  end

  always_ff @(posedge clk) begin
    centre_entry1 <= allocate_pointer;
    centre_entry2 <= centre_entry1;
    centre_entry3 <= centre_entry2;
  end

  rsv_clock_gate u_gate_centre (
    .clk       (clk),
    .enable    (centre_valid2),
    .test_mode (test_mode),
    .gated_clk (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    centre_words <= entry_slot[centre_entry2] ? bank_read_data[7:4] : bank_read_data[3:0];
  end

  assign centre_mask = entry_mask[centre_entry3];
  assign centre_rotation = entry_rotation[centre_entry3];

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      centre_sample_banks[sample] = centre_mask[2*sample +: 2] + centre_rotation;
    end
  end

  // EDGE TEST
  logic       decision_valid;
  logic [1:0] decision_entry;
  logic       decision_edge;

  rsv_edge_test #(
    .TAG_WIDTH (2)
  ) u_edge_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (centre_valid3),
    .in_tag        (centre_entry3),
    .in_fragments  (centre_words),
    .in_referenced (referenced_banks(centre_mask, centre_rotation)),
    .in_threshold  (thresholds[tile_set[entry_slot[centre_entry3]]]),
    .out_valid     (decision_valid),
    .out_tag       (decision_entry),
    .out_edge      (decision_edge)
  );

  assign refund = decision_valid && !decision_edge;

  // SEQUENCER
  // Taps run centre first, then tap positions 0 to 3 and 5 to 8, four samples each.
  logic [CYCLE_BITS-1:0] sequence_cycle;   // array cycles issued for the head pixel
  logic [5:0]  sequence_taps;
  logic        head_ready;
  logic        head_edge;
  logic [5:0]  sequence_total;
  logic [5:0]  sequence_remaining;
  logic        sequence_last;
  logic [2:0]  sequence_lanes;
  logic [1:0]  sequence_phase;
  logic        sequence_fetch;
  logic [3:0]  sequence_group;
  logic        sequence_centre;
  logic        sequence_stall;
  logic        sequence_issue;
  logic [5:0]  head_pixel;
  logic [3:0]  step_column;            // tap position's dx + 1
  logic [3:0]  step_row;               // dy + 1
  logic [3:0]  tap_position;
  logic [3:0]  neighbour_column;
  logic [3:0]  neighbour_row;
  logic [3:0]  sequence_outside;
  logic [6:0]  neighbour_word;
  logic [1:0]  neighbour_rotation;

  assign head_ready = (entry_count != 3'd0) && entry_decided[head_pointer];
  assign head_edge = entry_edge[head_pointer];
  assign head_pixel = entry_pixel[head_pointer];
  assign sequence_slot = entry_slot[head_pointer];
  assign sequence_taps = 6'(sequence_cycle) * LANE_COUNT;
  assign sequence_total = head_edge ? EDGE_TAPS : BOX_TAPS;
  assign sequence_remaining = sequence_total - sequence_taps;
  assign sequence_last = sequence_remaining <= LANE_COUNT;
  assign sequence_lanes = sequence_last ? 3'(sequence_remaining) : 3'(TAPS);
  assign sequence_phase = ALIGNED ? 2'd0 : sequence_taps[1:0];
  assign sequence_fetch = (sequence_phase == 2'd0) || (3'(sequence_phase) + sequence_lanes > 3'd4);
  assign sequence_group = 4'((sequence_taps + 6'd3) >> 2);
  assign sequence_centre = sequence_group == 4'd0;
  assign sequence_stall = sequence_fetch && !sequence_centre && write_valid && (write_slot == sequence_slot);
  assign sequence_issue = head_ready && !sequence_stall;
  assign neighbour_issue = sequence_issue && sequence_fetch && !sequence_centre;

  always_comb begin
    case (sequence_group)
      4'd1: tap_position = 4'd0;
      4'd2: tap_position = 4'd1;
      4'd3: tap_position = 4'd2;
      4'd4: tap_position = 4'd3;
      4'd5: tap_position = 4'd5;
      4'd6: tap_position = 4'd6;
      4'd7: tap_position = 4'd7;
      4'd8: tap_position = 4'd8;
      default: tap_position = CENTRE_POSITION;
    endcase
    case (tap_position)
      4'd0, 4'd3, 4'd6: step_column = 4'd0;
      4'd2, 4'd5, 4'd8: step_column = 4'd2;
      default: step_column = 4'd1;
    endcase
    case (tap_position)
      4'd0, 4'd1, 4'd2: step_row = 4'd0;
      4'd6, 4'd7, 4'd8: step_row = 4'd2;
      default: step_row = 4'd1;
    endcase
  end

  // Neighbours outside the surface fold back onto the tile's edge pixel.
  assign sequence_outside = tile_outside[sequence_slot];

  always_comb begin
    neighbour_column = {1'b0, head_pixel[2:0]} + step_column;
    neighbour_row = {1'b0, head_pixel[5:3]} + step_row;
    if (neighbour_column == 4'd0 && sequence_outside[2]) begin
      neighbour_column = 4'd1;
    end
    if (neighbour_column == 4'd9 && sequence_outside[3]) begin
      neighbour_column = 4'd8;
    end
    if (neighbour_row == 4'd0 && sequence_outside[0]) begin
      neighbour_row = 4'd1;
    end
    if (neighbour_row == 4'd9 && sequence_outside[1]) begin
      neighbour_row = 4'd8;
    end
  end

  assign neighbour_word = region_word(neighbour_column, neighbour_row);
  assign neighbour_rotation = 2'(neighbour_column + neighbour_row + 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_cycle <= '0;
      head_pointer <= 2'd0;
    end else if (sequence_issue) begin
      if (sequence_last) begin
        sequence_cycle <= '0;
        head_pointer <= head_pointer + 2'd1;
      end else begin
        sequence_cycle <= sequence_cycle + CYCLE_BITS'(1);
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= 2'd0;
      entry_count <= 3'd0;
      entry_decided <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + 2'(centre_issue);
      entry_count <= entry_count + 3'(centre_issue) - 3'(sequence_issue && sequence_last);
      if (centre_issue) begin
        entry_decided[allocate_pointer] <= 1'b0;
      end
      if (decision_valid) begin
        entry_decided[decision_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (centre_issue) begin
      entry_slot[allocate_pointer] <= front_slot;
      entry_pixel[allocate_pointer] <= popped_pixel;
      entry_mask[allocate_pointer] <= popped_mask;
      entry_rotation[allocate_pointer] <= popped_rotation;
    end
    if (decision_valid) begin
      entry_edge[decision_entry] <= decision_edge;
    end
    if (centre_valid3) begin
      for (int sample = 0; sample < 4; sample++) begin
        entry_fragments[centre_entry3][sample] <= centre_words[centre_sample_banks[sample]];
      end
    end
  end

  // TAP STEP 1: WHERE
  logic        step1_valid;
  logic        step1_last;
  logic        step1_centre;
  logic [1:0]  step1_entry;
  logic        step1_slot;
  logic [5:0]  step1_pixel;
  logic [3:0]  step1_column;
  logic [3:0]  step1_row;
  logic [1:0]  step1_rotation;
  logic        step1_box;
  logic [3:0]  step1_position;
  logic        step1_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step1_valid <= 1'b0;
    end else begin
      step1_valid <= sequence_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_issue) begin
      step1_last <= sequence_last;
      step1_centre <= sequence_centre;
      step1_entry <= head_pointer;
      step1_slot <= sequence_slot;
      step1_pixel <= head_pixel;
      step1_column <= neighbour_column;
      step1_row <= neighbour_row;
      step1_rotation <= neighbour_rotation;
      step1_box <= !head_edge;
      step1_position <= tap_position;
      step1_set <= tile_set[sequence_slot];
    end
  end

  // TAP STEP 2: MASK AND WEIGHTS
  logic            step2_valid;
  logic            step2_last;
  logic            step2_fetch;
  logic            step2_centre;
  logic [1:0]      step2_entry;
  logic            step2_slot;
  logic [5:0]      step2_pixel;
  logic [7:0]      step2_mask;
  logic [1:0]      step2_rotation;
  logic [3:0][7:0] step2_weights;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step2_valid <= 1'b0;
    end else begin
      step2_valid <= step1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step1_valid) begin
      step2_last <= step1_last;
      step2_centre <= step1_centre;
      step2_entry <= step1_entry;
      step2_slot <= step1_slot;
      step2_pixel <= step1_pixel;
      step2_mask <= region_masks[step1_slot][step1_row][step1_column];
      step2_rotation <= step1_rotation;
      step2_weights <= step1_box ? {4{BOX_WEIGHT}} : weight_table[step1_set][step1_position];
    end
  end

  // TAP STEP 3: SAMPLE BANKS AND NEIGHBOUR WORDS
  logic             step3_valid;
  logic             step3_last;
  logic [2:0]       step3_lanes;
  logic [1:0]       step3_phase;
  logic             step3_centre;
  logic [1:0]       step3_entry;
  logic [6:0]       step3_tag;
  logic [3:0][1:0]  step3_sample_banks;
  logic [3:0][7:0]  step3_weights;
  logic             neighbour_clock;
  logic [3:0][63:0] neighbour_words;     // bank order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step3_valid <= 1'b0;
    end else begin
      step3_valid <= step2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step2_valid) begin
      step3_last <= step2_last;
      step3_centre <= step2_centre;
      step3_entry <= step2_entry;
      step3_tag <= {step2_slot, step2_pixel};
      step3_weights <= step2_weights;
      for (int sample = 0; sample < 4; sample++) begin
        step3_sample_banks[sample] <= step2_mask[2*sample +: 2] + step2_rotation;
      end
    end
  end

  rsv_clock_gate u_gate_neighbour (
    .clk       (clk),
    .enable    (step2_valid && step2_fetch && !step2_centre),
    .test_mode (test_mode),
    .gated_clk (neighbour_clock)
  );

  always_ff @(posedge neighbour_clock) begin
    neighbour_words <= step2_slot ? bank_read_data[7:4] : bank_read_data[3:0];
  end

  // TAP STEP 4: LANES
  logic [3:0][63:0] group_fragments;
  logic [3:0][63:0] held_fragments;
  logic [3:0][7:0]  held_weights;

  rsv_tap_select u_tap_select (
    .neighbour_words  (neighbour_words),
    .sample_banks     (step3_sample_banks),
    .centre_fragments (entry_fragments[step3_entry]),
    .from_centre      (step3_centre),
    .group_weights    (step3_weights),
    .held_fragments   (held_fragments),
    .held_weights     (held_weights),
    .phase            (step3_phase),
    .group_fragments  (group_fragments),
    .lane_fragments   (array_fragments),
    .lane_weights     (array_weights)
  );

  // Below four lanes a cycle can start inside one group and end in the next: the steps carry where it
  // starts, how many lanes it fills and whether it brings a group, and the last group is kept.
  if (ALIGNED) begin : g_aligned
    assign step2_fetch = 1'b1;
    assign step3_lanes = 3'd4;
    assign step3_phase = 2'd0;
    assign held_fragments = '0;
    assign held_weights = '0;
  end else begin : g_straddle
    logic [2:0] step1_lanes;
    logic [1:0] step1_phase;
    logic       step1_fetch;
    logic [2:0] step2_lanes;
    logic [1:0] step2_phase;
    logic       step3_fetch;
    logic       held_clock;

    always_ff @(posedge clk) begin
      step1_lanes <= sequence_lanes;
      step1_phase <= sequence_phase;
      step1_fetch <= sequence_fetch;
      step2_lanes <= step1_lanes;
      step2_phase <= step1_phase;
      step2_fetch <= step1_fetch;
      step3_lanes <= step2_lanes;
      step3_phase <= step2_phase;
      step3_fetch <= step2_fetch;
    end

    rsv_clock_gate u_gate_held (
      .clk       (clk),
      .enable    (step3_valid && step3_fetch),
      .test_mode (test_mode),
      .gated_clk (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_fragments <= group_fragments;
      held_weights <= step3_weights;
    end
  end

  assign array_valid = step3_valid;
  assign array_first = step3_centre;
  assign array_last = step3_last;
  assign array_tag = step3_tag;

  always_comb begin
    for (int lane = 0; lane < TAPS; lane++) begin
      array_lanes[lane] = 3'(lane) < step3_lanes;
    end
  end

  assign taps_consumed = step3_valid ? step3_lanes : 3'd0;

  // SLOT PROGRESS
  logic [1:0]      computing;
  logic [1:0][6:0] slot_count;
  logic [1:0][6:0] slot_written;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      compute_done[slot] = computing[slot] && (slot_written[slot] == slot_count[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computing <= 2'b00;
      slot_count <= '0;
      slot_written <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (take && (next_slot == 1'(slot))) begin
          computing[slot] <= 1'b1;
          slot_count[slot] <= pixel_count[slot];
          slot_written[slot] <= 7'd0;
        end else begin
          if (compute_done[slot]) begin
            computing[slot] <= 1'b0;
          end
          if (write_valid && (write_slot == 1'(slot))) begin
            slot_written[slot] <= slot_written[slot] + 7'd1;
          end
        end
      end
    end
  end

  // BANK REQUESTS
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_open[bank] = (write_valid && (write_slot == 1'(bank / 4)))
                        || (neighbour_issue && (sequence_slot == 1'(bank / 4)))
                        || (centre_issue && (front_slot == 1'(bank / 4)));
      bank_valid[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_addr[bank] = 7'd0;
      if (write_valid && (write_slot == 1'(bank / 4)) && (write_bank == 2'(bank % 4))) begin
        bank_valid[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_addr[bank] = write_word;
      end else if (neighbour_issue && (sequence_slot == 1'(bank / 4))) begin
        bank_valid[bank] = 1'b1;
        bank_addr[bank] = neighbour_word;
      end else if (centre_issue && (front_slot == 1'(bank / 4)) && popped_banks[bank % 4]) begin
        bank_valid[bank] = 1'b1;
        bank_addr[bank] = popped_word;
      end
    end
  end

  assign bank_data = result_pixel;

endmodule
