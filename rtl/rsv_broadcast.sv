// Broadcast unit: buffers single-tile row beats and sends each as a two-beat write frame.
module rsv_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // row beats from the return router
  input  logic         write_valid,
  input  logic [511:0] write_data,

  // reservations by the walker
  input  logic         alloc,
  output logic         space,
  input  logic         tile_push,
  input  logic [25:0]  tile_idx,
  output logic         tile_space,
  input  logic [30:0]  dst_high,

  // write frames
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [255:0] out_data,
  output logic [30:0]  out_dst_high,
  output logic [2:0]   out_row,
  output logic         out_last
);

  localparam int ENTRIES = 40;
  localparam int TILES = 8;

  // ENTRIES
  // Entries are reserved, filled and sent in one circular order, as the fabric returns in order, so a
  // returned row goes to the entry after the last one filled.
  logic [511:0] entry_data [ENTRIES];
  logic [511:0] write_word;
  logic [5:0]   fill_entry;

  // The entries' shared input moves only with a broadcast beat, not with every return beat.
  assign write_word = write_valid ? write_data : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] row;

    rsv_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && fill_entry == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_word;
    end

    assign entry_data[e] = row;
  end

  // RESERVATIONS
  // The reserved count is lowered a cycle after an entry is sent, from a registered release, which keeps
  // the frame output out of the walker's space check. The stored beats are the difference of two running
  // totals, each raised by its own event; modulo 64 they stay apart, since at most 40 beats are stored.
  logic [5:0] reserved_count;
  logic [5:0] filled_total;
  logic [5:0] sent_total;
  logic       stored;
  logic       release_entry;
  logic       released;

  assign space = (reserved_count < 6'(ENTRIES));
  assign stored = (filled_total != sent_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
      reserved_count <= '0;
      filled_total <= '0;
      sent_total <= '0;
      released <= 1'b0;
    end else begin
      if (write_valid) begin
        fill_entry <= (fill_entry == 6'(ENTRIES - 1)) ? 6'd0 : fill_entry + 6'd1;
      end
      if (alloc && !released) begin
        reserved_count <= reserved_count + 6'd1;
      end else if (!alloc && released) begin
        reserved_count <= reserved_count - 6'd1;
      end
      if (write_valid) begin
        filled_total <= filled_total + 6'd1;
      end
      if (release_entry) begin
        sent_total <= sent_total + 6'd1;
      end
      released <= release_entry;
    end
  end

  // TILE ADDRESSES
  // Pointers carry a wrap bit, so a waiting tile is seen by comparison; the count for the space check is
  // lowered a cycle late, as the reserved count is.
  logic [30:0] tile_dst [TILES];
  logic [3:0]  tile_write_pointer;
  logic [3:0]  tile_read_pointer;
  logic [3:0]  tile_count;
  logic        tile_waiting;
  logic        tile_pop;
  logic        tile_popped;

  assign tile_space = (tile_count < 4'(TILES));
  assign tile_waiting = (tile_write_pointer != tile_read_pointer);

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_dst[tile_write_pointer[2:0]] <= dst_high + {5'd0, tile_idx};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write_pointer <= '0;
      tile_read_pointer <= '0;
      tile_count <= '0;
      tile_popped <= 1'b0;
    end else begin
      if (tile_push) begin
        tile_write_pointer <= tile_write_pointer + 4'd1;
      end
      if (tile_pop) begin
        tile_read_pointer <= tile_read_pointer + 4'd1;
      end
      tile_count <= tile_count + {3'd0, tile_push} - {3'd0, tile_popped};
      tile_popped <= tile_pop;
    end
  end

  // FRAME OUTPUT
  // The read is two register stages. The first selects within each group of entries, one of 80 halves
  // hot, and only the group that holds the selected half loads; a registered one-hot of that group picks
  // its word in the second stage. Both stages stall together on out_ready. Each group's word is a
  // register of its own block: written as one array from the groups' gated clocks, it read as a memory
  // with a write port on each clock, which the sign-off RTL reader could not map.
  localparam int GROUPS = 4;
  localparam int GROUP_HALVES = 2 * ENTRIES / GROUPS;

  logic [2*ENTRIES-1:0] read_slot;         // selects bits 127:0 of the output word
  logic [2*ENTRIES-1:0] read_slot_upper;   // a copy for bits 255:128, to halve each bit's fanout
  logic [GROUPS-1:0]    read_group;        // the group that holds the selected half
  logic [GROUPS-1:0]    pick_group;
  logic                 read_half;
  logic [2:0]           read_row;
  logic                 load;
  logic                 advance;
  logic                 pick_advance;
  logic                 pick_valid;
  logic                 pick_sop;
  logic                 pick_eop;
  logic [30:0]          pick_dst_high;
  logic [2:0]           pick_row;
  logic                 pick_last;
  logic [255:0]         group_data [GROUPS];   // the groups' registers, as wires
  logic [255:0]         merged;
  logic                 out_clk;

  assign advance = ~out_valid | out_ready;
  assign pick_advance = ~pick_valid | advance;
  assign load = pick_advance & stored & tile_waiting;
  assign release_entry = load & read_half;
  assign tile_pop = release_entry & (read_row == 3'd7);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         group_clk;
    logic [255:0] selected;

    assign read_group[g] = |read_slot[g*GROUP_HALVES +: GROUP_HALVES];

    always_comb begin
      selected = '0;
      for (int h = 0; h < GROUP_HALVES; h++) begin
        selected[127:0] = selected[127:0]
                        | ({128{read_slot[g*GROUP_HALVES+h]}}
                           & entry_data[(g*GROUP_HALVES+h)/2][256*(h%2) +: 128]);
        selected[255:128] = selected[255:128]
                          | ({128{read_slot_upper[g*GROUP_HALVES+h]}}
                             & entry_data[(g*GROUP_HALVES+h)/2][256*(h%2)+128 +: 128]);
      end
    end

    rsv_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (load & read_group[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    logic [255:0] word;

    always_ff @(posedge group_clk) begin
      word <= selected;
    end

    assign group_data[g] = word;
  end

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      merged = merged | ({256{pick_group[g]}} & group_data[g]);
    end
  end

  // select stage
  // The gates of the registers behind the core reset are instantiated, since synthesis keeps the
  // enable multiplexer of every such register. Each such block loads whenever its gate opens.
  logic select_clk;
  logic frame_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (release_entry) begin
        read_row <= read_row + 3'd1;
      end
      if (pick_advance) begin
        pick_valid <= load;
      end
    end
  end

  rsv_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (!rst_n || load),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      read_slot <= (2*ENTRIES)'(1);
      read_slot_upper <= (2*ENTRIES)'(1);
      pick_group <= '0;
      read_half <= 1'b0;
      pick_sop <= 1'b0;
      pick_eop <= 1'b0;
      pick_dst_high <= '0;
      pick_row <= '0;
      pick_last <= 1'b0;
    end else begin
      read_slot <= {read_slot[2*ENTRIES-2:0], read_slot[2*ENTRIES-1]};
      read_slot_upper <= {read_slot_upper[2*ENTRIES-2:0], read_slot_upper[2*ENTRIES-1]};
      pick_group <= read_group;
      read_half <= ~read_half;
      pick_sop <= ~read_half;
      pick_eop <= read_half;
      pick_dst_high <= tile_dst[tile_read_pointer[2:0]];
      pick_row <= read_row;
      pick_last <= read_half & (read_row == 3'd7);
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= pick_valid;
    end
  end

  rsv_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || (advance && pick_valid)),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_dst_high <= '0;
      out_row <= '0;
      out_last <= 1'b0;
    end else begin
      out_sop <= pick_sop;
      out_eop <= pick_eop;
      out_dst_high <= pick_dst_high;
      out_row <= pick_row;
      out_last <= pick_last;
    end
  end

  rsv_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (advance & pick_valid),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
  end

endmodule
