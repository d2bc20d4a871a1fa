// Register port on clk_reg: four-phase handshake to and from the register FIFOs.
module rsv_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,            // port reset, rst_reg_n in this domain
  input  logic        reset_seen_n,         // low while either reset is seen in this domain

  // FIFO reset handshake
  input  logic        fifo_reset_request,   // from the core side, asynchronous
  output logic        fifo_reset_ack,
  output logic        fifo_rst_n,

  // host
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // request FIFO, write side
  output logic        request_push,
  output logic [40:0] request_data,
  input  logic        request_full,

  // response FIFO, read side
  output logic        response_pop,
  input  logic [31:0] response_data,
  input  logic        response_empty
);

  typedef enum logic [1:0] {
    FIFO_HOLD,
    FIFO_ANSWER,
    FIFO_RUN
  } fifo_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_ABORT,
    ACCESS_ACK
  } access_state_t;

  fifo_state_t   fifo_state;
  fifo_state_t   fifo_state_next;
  access_state_t access_state;
  access_state_t access_state_next;
  logic request_synced;
  logic port_run;
  logic port_run_next;

  // FIFO RESET HANDSHAKE
  rsv_sync #(.WIDTH(1), .STAGES(2)) u_sync_reset_request (
    .clk      (clk_reg),
    .async_in (fifo_reset_request),
    .sync_out (request_synced)
  );

  // The side stays in reset until the core side has asked and then withdrawn its request, so the
  // core's pointers are cleared before this side reads them again.
  always_comb begin
    fifo_state_next = fifo_state;
    case (fifo_state)
      FIFO_RUN: begin
        if (!reset_seen_n || request_synced) begin
          fifo_state_next = FIFO_HOLD;
        end
      end
      FIFO_ANSWER: begin
        if (!request_synced && reset_seen_n) begin
          fifo_state_next = FIFO_RUN;
        end
      end
      default: begin
        fifo_state_next = request_synced ? FIFO_ANSWER : FIFO_HOLD;
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    fifo_state <= fifo_state_next;
    fifo_reset_ack <= (fifo_state_next == FIFO_ANSWER);
    fifo_rst_n <= (fifo_state_next == FIFO_RUN);
  end

  assign port_run = fifo_rst_n & reset_seen_n;
  assign port_run_next = (fifo_state_next == FIFO_RUN) & reset_seen_n;

  // ACCESS
  always_comb begin
    access_state_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (reg_req && port_run && !request_full) begin
          access_state_next = ACCESS_WAIT;
        end
      end
      ACCESS_WAIT: begin
        if (!port_run) begin
          access_state_next = ACCESS_ABORT;
        end else if (!response_empty) begin
          access_state_next = ACCESS_ACK;
        end
      end
      ACCESS_ABORT: begin
        if (port_run) begin
          access_state_next = ACCESS_ACK;
        end
      end
      default: begin
        if (!reg_req) begin
          access_state_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  assign request_push = (access_state == ACCESS_IDLE) & reg_req & port_run & ~request_full;
  assign request_data = {reg_write, reg_addr, reg_wdata};
  assign response_pop = (access_state == ACCESS_WAIT) & port_run & ~response_empty;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      access_state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      access_state <= access_state_next;
      reg_ack <= (access_state_next == ACCESS_ACK) & port_run_next;
      if (response_pop) begin
        reg_rdata <= response_data;
      end else if (access_state == ACCESS_ABORT) begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
