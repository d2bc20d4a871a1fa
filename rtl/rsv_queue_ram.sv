// Pixel queue: a FIFO on one 256 x 32 SRAM with a write buffer and a head prefetch.
module rsv_queue_ram #(
  parameter int WIDTH = 32                // entry bits kept, up to the SRAM's 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int BUFFER = 2;
  localparam int PREFETCH = 3;

  logic [WIDTH-1:0] buffer_data [BUFFER];
  logic [1:0]  buffer_count;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [8:0]  store_count;       // entries in the SRAM not yet read
  logic        read_requested;    // the request register holds a read
  logic        read_returning;    // the SRAM output holds a read
  logic [WIDTH-1:0] prefetch_data [PREFETCH];
  logic [1:0]  prefetch_count;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [WIDTH-1:0] ram_data;
  logic [31:0]      ram_read_data;

  logic [1:0]  reads_in_flight;
  logic        start_read;
  logic        start_write;
  logic        push_take;
  logic        pop_take;

  // SRAM OPERATION
  // A read goes first, so that the head is refilled while a fill pushes; the buffer waits.
  assign reads_in_flight = 2'(read_requested) + 2'(read_returning);
  assign start_read = (store_count != 9'd0) && (prefetch_count + reads_in_flight < 2'(PREFETCH));
  assign start_write = !start_read && (buffer_count != 2'd0) && !store_count[8];
  assign push_ready = buffer_count != 2'(BUFFER);
  assign push_take = push_valid && push_ready;
  assign pop_take = pop && head_valid;

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (start_write) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (push_take) begin
      buffer_data[1'(buffer_count - 2'(start_write))] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      store_count <= 9'd0;
      read_requested <= 1'b0;
      read_returning <= 1'b0;
      prefetch_count <= 2'd0;
      ram_enable <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push_take) - 2'(start_write);
      if (start_write) begin
        write_addr <= write_addr + 8'd1;
      end
      read_addr <= read_addr + 8'(start_read);
      if (start_write || start_read) begin
        store_count <= start_write ? store_count + 9'd1 : store_count - 9'd1;
      end
      read_requested <= start_read;
      read_returning <= read_requested;
      prefetch_count <= prefetch_count + 2'(read_returning) - 2'(pop_take);
      ram_enable <= start_read || start_write;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (start_read || start_write) begin
      ram_write <= start_write;
      ram_addr <= start_write ? write_addr : read_addr;
    end
    if (start_write) begin
      ram_data <= buffer_data[0];
    end
  end

  fakeram7_256x32 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (ram_addr),
    .we_in   (ram_write),
    .wd_in   (32'(ram_data)),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // HEAD PREFETCH
  always_ff @(posedge clk) begin
    if (pop_take) begin
      for (int entry = 0; entry < PREFETCH - 1; entry++) begin
        prefetch_data[entry] <= prefetch_data[entry + 1];
      end
    end
    if (read_returning) begin
      prefetch_data[prefetch_count - 2'(pop_take)] <= ram_read_data[WIDTH-1:0];
    end
  end

  assign head_valid = prefetch_count != 2'd0;
  assign head_data = prefetch_data[0];

endmodule
