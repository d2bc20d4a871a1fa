// Finished tile out of its banks as eight two-beat pixel frames.
module rsv_drain (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic                   start_slot,
  output logic                   busy,
  output logic                   done,           // last read issued, the slot is free
  input  logic [1:0][63:0][7:0]  tile_masks,
  input  logic [1:0]             tile_tag,
  output logic [7:0]             bank_valid,
  output logic [7:0][6:0]        bank_addr,
  input  logic [7:0][63:0]       bank_read_data,
  input  logic                   pix_ready,
  output logic                   pix_valid,
  output logic                   pix_sop,
  output logic                   pix_eop,
  output logic                   pix_slot,
  output logic [255:0]           pix_data
);

  localparam int DEPTH = 4;
  localparam logic [6:0] RESULT_BASE = 7'd100;

  function automatic logic [6:0] region_word(input logic [3:0] column, input logic [3:0] row);
    return 7'(row) * 7'd10 + 7'(column);
  endfunction

  // LANE PLAN
  // A pixel whose four samples use one fragment k is that fragment's word, in bank (x + y + k) mod 4;
  // every other pixel is its result word, in bank (x + y) mod 4. When some lane's fragment lies in
  // another lane's bank, the beat is read in four passes of one lane each. The plan of the next beat
  // is registered ahead, from its masks.
  logic        drain_slot;
  logic [3:0]  beat;
  logic [1:0]  pass;
  logic        issue;
  logic        last_pass;
  logic [2:0]  row;
  logic        plan_slot;
  logic [3:0]  plan_beat;
  logic [3:0]  plan_copy_next;
  logic [3:0][1:0] plan_shift_next;
  logic [3:0]  plan_copy;                 // read the pixel's fragment, not its result
  logic [3:0][1:0] plan_shift;            // bank offset of that fragment
  logic        plan_split;
  logic [3:0][6:0] lane_addr;
  logic [3:0][1:0] lane_bank;
  logic [3:0]  lanes;

  always_comb begin
    logic [7:0] mask;
    for (int lane = 0; lane < 4; lane++) begin
      mask = tile_masks[plan_slot][{plan_beat, 2'(lane)}];
      plan_copy_next[lane] = (mask[1:0] == mask[3:2]) && (mask[3:2] == mask[5:4]) && (mask[5:4] == mask[7:6]);
      plan_shift_next[lane] = plan_copy_next[lane] ? mask[1:0] : 2'd0;
    end
  end

  assign row = beat[3:1];
  assign last_pass = !plan_split || (pass == 2'd3);
  assign done = issue && last_pass && (beat == 4'd15);

  always_comb begin
    plan_slot = drain_slot;
    plan_beat = beat + 4'd1;
    if (start && !busy) begin
      plan_slot = start_slot;
      plan_beat = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      drain_slot <= 1'b0;
      beat <= 4'd0;
      pass <= 2'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      drain_slot <= start_slot;
      beat <= 4'd0;
      pass <= 2'd0;
    end else if (issue) begin
      pass <= last_pass ? 2'd0 : pass + 2'd1;
      if (last_pass) begin
        busy <= beat != 4'd15;
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((start && !busy) || (issue && last_pass)) begin
      plan_copy <= plan_copy_next;
      plan_shift <= plan_shift_next;
      plan_split <= |plan_shift_next;
    end
  end

  // BANK READS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[lane] = 2'(lane) + row[1:0] + plan_shift[lane];
      if (plan_copy[lane]) begin
        lane_addr[lane] = region_word({1'b0, beat[0], 2'b00} + 4'(lane) + 4'd1, {1'b0, row} + 4'd1);
      end else begin
        lane_addr[lane] = RESULT_BASE + 7'({row, beat[0]});
      end
      lanes[lane] = !plan_split || (pass == 2'(lane));
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (plan_split) begin
        bank_valid[bank] = issue && (drain_slot == 1'(bank / 4)) && (lane_bank[pass] == 2'(bank % 4));
        bank_addr[bank] = lane_addr[pass];
      end else begin
        bank_valid[bank] = issue && (drain_slot == 1'(bank / 4));
        bank_addr[bank] = lane_addr[2'(bank % 4) - row[1:0]];
      end
    end
  end

  // READ PIPELINE
  // A read is issued only against a free FIFO place, so backpressure never drops a returning word. The
  // passes of a beat after its first fill the place that the first claimed.
  logic        read_valid1;
  logic        read_valid2;
  logic        read_last1;
  logic        read_last2;
  logic [3:0]  read_lanes1;
  logic [3:0]  read_lanes2;
  logic [3:0][1:0] read_bank1;
  logic [3:0][1:0] read_bank2;
  logic        read_eop1;
  logic        read_eop2;
  logic        read_slot1;
  logic        read_slot2;
  logic [2:0]  fifo_count;
  logic [2:0]  beats_in_flight;

  assign beats_in_flight = 3'(read_valid1 && read_last1) + 3'(read_valid2 && read_last2);
  assign issue = busy && ((pass != 2'd0) || (fifo_count + beats_in_flight < 3'(DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= issue;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_last1 <= last_pass;
    read_last2 <= read_last1;
    read_lanes1 <= lanes;
    read_lanes2 <= read_lanes1;
    read_bank1 <= lane_bank;
    read_bank2 <= read_bank1;
    read_eop1 <= beat[0];
    read_eop2 <= read_eop1;
    read_slot1 <= drain_slot;
    read_slot2 <= read_slot1;
  end

  // OUTPUT FIFO
  logic [255:0]     fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_eop;
  logic [DEPTH-1:0] fifo_slot;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [255:0]     returned;
  logic             advance;
  logic             load;
  logic             output_clock;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      returned[64*lane +: 64] = bank_read_data[{read_slot2, read_bank2[lane]}];
    end
  end

  // FIFO CLOCK
  // One gate for all four entries keeps their small gates off the free-running tree.
  logic fifo_clock;

  rsv_clock_gate u_gate_fifo (
    .clk       (clk),
    .enable    (read_valid2),
    .test_mode (test_mode),
    .gated_clk (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    if (read_valid2) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (read_lanes2[lane]) begin
          fifo_data[write_pointer][64*lane +: 64] <= returned[64*lane +: 64];
        end
      end
      fifo_eop[write_pointer] <= read_eop2;
      fifo_slot[write_pointer] <= tile_tag[read_slot2];
    end
  end

  assign advance = !pix_valid || pix_ready;
  assign load = advance && (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      pix_valid <= 1'b0;
      pix_sop <= 1'b0;
      pix_eop <= 1'b0;
      pix_slot <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(read_valid2 && read_last2);
      read_pointer <= read_pointer + 2'(load);
      fifo_count <= fifo_count + 3'(read_valid2 && read_last2) - 3'(load);
      if (advance) begin
        pix_valid <= fifo_count != 3'd0;
        pix_sop <= (fifo_count != 3'd0) && !fifo_eop[read_pointer];
        pix_eop <= (fifo_count != 3'd0) && fifo_eop[read_pointer];
      end
      if (load) begin
        pix_slot <= fifo_slot[read_pointer];
      end
    end
  end

  // OUTPUT REGISTER
  // pix_ready steers the output register straight from the port: a registered copy would learn of a
  // move one cycle late and offer the moved beat again.
  rsv_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    pix_data <= fifo_data[read_pointer];
  end

endmodule
