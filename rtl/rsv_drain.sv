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

  // READ ISSUE
  // A read is issued only against a free FIFO place, so backpressure never drops a returning word.
  logic        drain_slot;
  logic [3:0]  beat;
  logic        read_valid1;
  logic        read_valid2;
  logic [2:0]  read_place1;      // row modulo 4, half
  logic [2:0]  read_place2;
  logic        read_slot1;
  logic        read_slot2;
  logic [2:0]  fifo_count;
  logic        issue;
  logic [2:0]  row;
  logic [1:0]  pick;
  logic [2:0]  column;
  logic        plain;

  assign issue = busy && (fifo_count + 3'(read_valid1) + 3'(read_valid2) < 3'(DEPTH));
  assign done = issue && (beat == 4'd15);
  assign row = beat[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      drain_slot <= 1'b0;
      beat <= 4'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      drain_slot <= start_slot;
      beat <= 4'd0;
    end else if (issue) begin
      busy <= beat != 4'd15;
      beat <= beat + 4'd1;
    end
  end

  // A pixel with mask zero is its plane-0 fragment, which lies in the bank of its result word.
  always_comb begin
    pick = 2'd0;
    column = 3'd0;
    plain = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      pick = 2'(bank % 4) - row[1:0];
      column = {beat[0], pick};
      plain = tile_masks[drain_slot][{row, column}] == 8'd0;
      bank_valid[bank] = issue && (drain_slot == 1'(bank / 4));
      if (plain) begin
        bank_addr[bank] = region_word({1'b0, column} + 4'd1, {1'b0, row} + 4'd1);
      end else begin
        bank_addr[bank] = RESULT_BASE + 7'({row, beat[0]});
      end
    end
  end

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
    read_place1 <= beat[2:0];
    read_place2 <= read_place1;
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
  logic [1:0]       returned_row;
  logic [1:0]       returned_bank;
  logic             advance;
  logic             load;
  logic             output_clock;

  always_comb begin
    returned_row = read_place2[2:1];
    returned_bank = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      returned_bank = 2'(lane) + returned_row;
      returned[64*lane +: 64] = bank_read_data[{read_slot2, returned_bank}];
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
      fifo_data[write_pointer] <= returned;
      fifo_eop[write_pointer] <= read_place2[0];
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
      write_pointer <= write_pointer + 2'(read_valid2);
      read_pointer <= read_pointer + 2'(load);
      fifo_count <= fifo_count + 3'(read_valid2) - 3'(load);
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
