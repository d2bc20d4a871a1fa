// Core-side register map, frame control and filter-set bookkeeping.
module rsv_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_seen_n,          // low while either reset is seen in this domain
  input  logic        test_mode,

  // FIFO reset handshake
  output logic        fifo_reset_request,
  input  logic        fifo_reset_ack,        // from the register side, asynchronous
  output logic        fifo_rst_n,

  // request FIFO, read side
  output logic        request_pop,
  input  logic [40:0] request_data,
  input  logic        request_empty,

  // response FIFO, write side
  output logic        response_push,
  output logic [31:0] response_data,
  input  logic        response_full,

  // frame
  output logic        frame_start,
  output logic [33:0] mask_high,             // MASK_BASE[39:6]
  output logic [3:0][30:0] plane_high,       // (PLANE_BASE + k * PLANE_STRIDE)[39:9]
  output logic [30:0] dst_high,              // DST_BASE[39:9]
  output logic [12:0] tiles_x,
  output logic [12:0] tiles_y,
  input  logic        tile_classified,
  input  logic        all_classified,
  input  logic        tile_done,

  // filter sets
  input  logic        claim_valid,
  output logic        claim_set,
  output logic        write_held,
  output logic        swap_pending,
  input  logic        finish_valid,
  input  logic        finish_set,
  output logic        cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h52535601;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ID = 8'h02;
  localparam logic [7:0] ADDR_MASK_LO = 8'h04;
  localparam logic [7:0] ADDR_MASK_HI = 8'h05;
  localparam logic [7:0] ADDR_PLANE_LO = 8'h06;
  localparam logic [7:0] ADDR_PLANE_HI = 8'h07;
  localparam logic [7:0] ADDR_STRIDE = 8'h08;
  localparam logic [7:0] ADDR_DST_LO = 8'h0A;
  localparam logic [7:0] ADDR_DST_HI = 8'h0B;
  localparam logic [7:0] ADDR_SIZE = 8'h0D;

  logic asking;
  logic ack_synced;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        weight_access;
  logic        held;
  logic        execute;
  logic        write_exec;
  logic [31:0] read_value;

  logic [33:0] mask_base;
  logic [30:0] plane_base;
  logic [22:0] plane_stride;
  logic [30:0] dst_base;
  logic [31:0] size;
  logic [22:0] work_stride;
  logic [30:0] plane_high_0;
  logic [30:0] plane_high_1;
  logic [30:0] plane_high_2;
  logic [30:0] plane_high_3;

  logic       busy;
  logic       done;
  logic       error;
  logic       active_set;
  logic       commit_pending;
  logic [4:0] resident_0;
  logic [4:0] resident_1;
  logic [8:0] outstanding;
  logic [1:0] start_delay;

  logic start_request;
  logic commit_request;
  logic size_bad;
  logic start_accept;
  logic residents_zero;
  logic inactive_resident;

  // FIFO RESET HANDSHAKE
  rsv_sync #(.WIDTH(1), .STAGES(2)) u_sync_reset_ack (
    .clk      (clk),
    .async_in (fifo_reset_ack),
    .sync_out (ack_synced)
  );

  // The core side asks while a reset is seen and leaves its reset only once the register side has
  // answered, so both sides have cleared their pointers before either reads the other's.
  always_ff @(posedge clk) begin
    if (!reset_seen_n) begin
      asking <= 1'b1;
      fifo_rst_n <= 1'b0;
    end else if (asking && ack_synced) begin
      asking <= 1'b0;
      fifo_rst_n <= 1'b1;
    end
  end

  assign fifo_reset_request = asking;

  // REQUEST STAGE
  assign weight_access = (request_addr[7:4] == 4'h1) && (request_addr[3:0] <= 4'd9);
  assign inactive_resident = active_set ? (resident_0 != 5'd0) : (resident_1 != 5'd0);
  assign held = request_write & weight_access & (commit_pending | inactive_resident);
  assign execute = request_valid & ~held & ~response_full;
  assign write_exec = execute & request_write;
  assign request_pop = fifo_rst_n & ~request_valid & ~request_empty;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      request_valid <= 1'b0;
    end else if (request_pop) begin
      request_valid <= 1'b1;
    end else if (execute) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      {request_write, request_addr, request_wdata} <= request_data;
    end
  end

  // READ DATA
  always_comb begin
    case (request_addr)
      ADDR_STATUS: read_value = {27'd0, commit_pending, active_set, error, done, busy};
      ADDR_ID: read_value = ID_VALUE;
      ADDR_MASK_LO: read_value = {mask_base[25:0], 6'd0};
      ADDR_MASK_HI: read_value = {24'd0, mask_base[33:26]};
      ADDR_PLANE_LO: read_value = {plane_base[22:0], 9'd0};
      ADDR_PLANE_HI: read_value = {24'd0, plane_base[30:23]};
      ADDR_STRIDE: read_value = {plane_stride, 9'd0};
      ADDR_DST_LO: read_value = {dst_base[22:0], 9'd0};
      ADDR_DST_HI: read_value = {24'd0, dst_base[30:23]};
      ADDR_SIZE: read_value = size;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      response_push <= 1'b0;
      response_data <= 32'd0;
    end else begin
      response_push <= execute;
      if (execute) begin
        response_data <= request_write ? 32'd0 : read_value;
      end
    end
  end

  // DESCRIPTORS
  // The gates of the registers behind the core reset are instantiated, since synthesis keeps the
  // enable multiplexer of every such register. Each such block loads whenever its gate opens.
  logic descriptor_clk;

  rsv_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (!rst_n || write_exec),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!rst_n) begin
      mask_base <= '0;
      plane_base <= '0;
      plane_stride <= '0;
      dst_base <= '0;
      size <= '0;
    end else begin
      case (request_addr)
        ADDR_MASK_LO: mask_base[25:0] <= request_wdata[31:6];
        ADDR_MASK_HI: mask_base[33:26] <= request_wdata[7:0];
        ADDR_PLANE_LO: plane_base[22:0] <= request_wdata[31:9];
        ADDR_PLANE_HI: plane_base[30:23] <= request_wdata[7:0];
        ADDR_STRIDE: plane_stride <= request_wdata[31:9];
        ADDR_DST_LO: dst_base[22:0] <= request_wdata[31:9];
        ADDR_DST_HI: dst_base[30:23] <= request_wdata[7:0];
        ADDR_SIZE: size <= request_wdata;
        default: ;
      endcase
    end
  end

  // START AND SIZE CHECK
  assign start_request = write_exec & (request_addr == ADDR_CONTROL) & request_wdata[0];
  assign commit_request = write_exec & (request_addr == ADDR_CONTROL) & request_wdata[1];
  assign size_bad = (size[15:0] == 16'd0) | (size[2:0] != 3'd0) | (size[31:16] == 16'd0) | (size[18:16] != 3'd0);
  assign start_accept = start_request & ~busy & ~size_bad;

  logic frame_clk;

  rsv_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (!rst_n || start_accept),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      mask_high <= '0;
      plane_high_0 <= '0;
      work_stride <= '0;
      dst_high <= '0;
      tiles_x <= '0;
      tiles_y <= '0;
    end else begin
      mask_high <= mask_base;
      plane_high_0 <= plane_base;
      work_stride <= plane_stride;
      dst_high <= dst_base;
      tiles_x <= size[15:3];
      tiles_y <= size[31:19];
    end
  end

  // Plane bases settle three cycles after a start, long before the first plane read.
  // They hold outside the three cycles, and after a reset until the next start.
  always_ff @(posedge clk) begin
    if (start_delay != 2'd0) begin
      plane_high_1 <= plane_high_0 + {8'd0, work_stride};
      plane_high_2 <= plane_high_1 + {8'd0, work_stride};
      plane_high_3 <= plane_high_2 + {8'd0, work_stride};
    end
  end

  assign plane_high = {plane_high_3, plane_high_2, plane_high_1, plane_high_0};

  // FRAME STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      frame_start <= 1'b0;
      start_delay <= 2'd0;
      outstanding <= 9'd0;
    end else begin
      frame_start <= start_accept;
      if (start_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        error <= 1'b0;
        start_delay <= 2'd3;
        outstanding <= 9'd0;
      end else begin
        if (start_request && !busy) begin
          error <= 1'b1;
          done <= 1'b0;
        end
        if (start_delay != 2'd0) begin
          start_delay <= start_delay - 2'd1;
        end
        outstanding <= outstanding + {8'd0, tile_classified} - {8'd0, tile_done};
        if (busy && start_delay == 2'd0 && all_classified && !tile_classified && outstanding == 9'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // FILTER SETS
  assign claim_set = active_set ^ commit_pending;
  assign swap_pending = commit_pending;
  assign residents_zero = (resident_0 == 5'd0) & (resident_1 == 5'd0) & ~claim_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= request_valid & held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      commit_pending <= 1'b0;
    end else if (commit_pending) begin
      // A pending commit also applies once the last resident tile has gone, so a held write never
      // waits for a pick that may not come.
      if (claim_valid || residents_zero) begin
        active_set <= ~active_set;
        commit_pending <= 1'b0;
      end
    end else if (commit_request) begin
      if (residents_zero) begin
        active_set <= ~active_set;
      end else begin
        commit_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_0 <= 5'd0;
      resident_1 <= 5'd0;
    end else begin
      resident_0 <= resident_0 + {4'd0, claim_valid & ~claim_set} - {4'd0, finish_valid & ~finish_set};
      resident_1 <= resident_1 + {4'd0, claim_valid & claim_set} - {4'd0, finish_valid & finish_set};
    end
  end

  // CONFIGURATION BROADCAST
  logic cfg_write;
  logic cfg_clk;

  assign cfg_write = write_exec & weight_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_write;
    end
  end

  rsv_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (!rst_n || cfg_write),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_addr <= 7'd0;
      cfg_data <= 32'd0;
    end else begin
      cfg_addr <= {~active_set, 2'b00, request_addr[3:0]};
      cfg_data <= request_wdata;
    end
  end

endmodule
