// Gray-coded asynchronous FIFO of four words between two clock domains.
module rsv_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter bit WORD_GATE = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             test_mode,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] read_gray_synced;
  logic       write_take;

  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_synced;

  // WRITE SIDE
  assign write_binary_next = write_binary + 3'd1;
  assign write_full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});
  assign write_take = write_push & ~write_full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_take) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The words start the crossing's timing exception, so synthesis gives them no gate of its own. The
  // gate is instantiated only where the push comes from a register, not from a port of the engine.
  if (WORD_GATE) begin : g_word_gate
    logic mem_clk;

    rsv_clock_gate u_mem_gate (
      .clk       (write_clk),
      .enable    (write_take),
      .test_mode (test_mode),
      .gated_clk (mem_clk)
    );

    always_ff @(posedge mem_clk) begin
      mem[write_binary[1:0]] <= write_data;
    end
  end else begin : g_word_enable
    always_ff @(posedge write_clk) begin
      if (write_take) begin
        mem[write_binary[1:0]] <= write_data;
      end
    end
  end

  rsv_sync #(.WIDTH(3), .STAGES(2)) u_sync_read_gray (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // READ SIDE
  assign read_binary_next = read_binary + 3'd1;
  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = mem[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_pop && !read_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  rsv_sync #(.WIDTH(3), .STAGES(2)) u_sync_write_gray (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

endmodule
