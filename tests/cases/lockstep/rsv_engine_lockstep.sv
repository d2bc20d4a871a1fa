// Lockstep pair of the engine: the working design and the reference release side by side under the engine's name.
module rsv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // read requests
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [39:0]  rdreq_addr,
  output logic [19:0]  rdreq_shape,
  output logic [7:0]   rdreq_tag,

  // read returns
  input  logic         rdret_valid,
  output logic         rdret_ready,
  input  logic [511:0] rdret_data,
  input  logic [7:0]   rdret_tag,

  // write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_sop,
  output logic         wr_eop,
  output logic [39:0]  wr_addr,
  output logic [255:0] wr_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // OUTPUTS OF BOTH DESIGNS
  logic         work_rdreq_valid, ref_rdreq_valid;
  logic [39:0]  work_rdreq_addr, ref_rdreq_addr;
  logic [19:0]  work_rdreq_shape, ref_rdreq_shape;
  logic [7:0]   work_rdreq_tag, ref_rdreq_tag;
  logic         work_rdret_ready, ref_rdret_ready;
  logic         work_wr_valid, ref_wr_valid;
  logic         work_wr_sop, ref_wr_sop;
  logic         work_wr_eop, ref_wr_eop;
  logic [39:0]  work_wr_addr, ref_wr_addr;
  logic [255:0] work_wr_data, ref_wr_data;
  logic         work_reg_ack, ref_reg_ack;
  logic [31:0]  work_reg_rdata, ref_reg_rdata;
  logic [71:0]  work_scan_out, ref_scan_out;

  work_rsv_engine u_work (
    .clk, .rst_n, .clk_reg, .rst_reg_n, .rdreq_ready, .rdret_valid, .rdret_data, .rdret_tag, .wr_ready,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .scan_en, .test_mode, .scan_in,
    .rdreq_valid (work_rdreq_valid),
    .rdreq_addr  (work_rdreq_addr),
    .rdreq_shape (work_rdreq_shape),
    .rdreq_tag   (work_rdreq_tag),
    .rdret_ready (work_rdret_ready),
    .wr_valid    (work_wr_valid),
    .wr_sop      (work_wr_sop),
    .wr_eop      (work_wr_eop),
    .wr_addr     (work_wr_addr),
    .wr_data     (work_wr_data),
    .reg_ack     (work_reg_ack),
    .reg_rdata   (work_reg_rdata),
    .scan_out    (work_scan_out)
  );

  ref_rsv_engine u_ref (
    .clk, .rst_n, .clk_reg, .rst_reg_n, .rdreq_ready, .rdret_valid, .rdret_data, .rdret_tag, .wr_ready,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .scan_en, .test_mode, .scan_in,
    .rdreq_valid (ref_rdreq_valid),
    .rdreq_addr  (ref_rdreq_addr),
    .rdreq_shape (ref_rdreq_shape),
    .rdreq_tag   (ref_rdreq_tag),
    .rdret_ready (ref_rdret_ready),
    .wr_valid    (ref_wr_valid),
    .wr_sop      (ref_wr_sop),
    .wr_eop      (ref_wr_eop),
    .wr_addr     (ref_wr_addr),
    .wr_data     (ref_wr_data),
    .reg_ack     (ref_reg_ack),
    .reg_rdata   (ref_reg_rdata),
    .scan_out    (ref_scan_out)
  );

  // PORTS FROM THE WORKING DESIGN
  assign rdreq_valid = work_rdreq_valid;
  assign rdreq_addr = work_rdreq_addr;
  assign rdreq_shape = work_rdreq_shape;
  assign rdreq_tag = work_rdreq_tag;
  assign rdret_ready = work_rdret_ready;
  assign wr_valid = work_wr_valid;
  assign wr_sop = work_wr_sop;
  assign wr_eop = work_wr_eop;
  assign wr_addr = work_wr_addr;
  assign wr_data = work_wr_data;
  assign reg_ack = work_reg_ack;
  assign reg_rdata = work_reg_rdata;
  assign scan_out = work_scan_out;

  // COMPARISON
  // Both resets are asynchronous and each clears its own domain's ports (Fisher-RSV interface, Clocks and resets).
  // The core's ports and the scan outputs are compared in every clk cycle from the first rise of rst_n after
  // it was seen low, and reg_ack and reg_rdata in every clk_reg cycle from the first rise of rst_reg_n after
  // it was seen low, valid or not, except the data fields from a random start (below). Samples are taken on
  // the falling edges because registers behind clock gates update a delta after the rising edge, and the two
  // releases gate different registers.
  logic   core_reset_seen = 1'b0;
  logic   core_comparing = 1'b0;
  longint core_cycle = 0;
  logic   port_reset_seen = 1'b0;
  logic   port_comparing = 1'b0;
  longint port_cycle = 0;

  always @(posedge clk) if (!rst_n) core_reset_seen <= 1'b1;
  always @(posedge rst_n) if (core_reset_seen) core_comparing <= 1'b1;
  always @(posedge clk_reg) if (!rst_reg_n) port_reset_seen <= 1'b1;
  always @(posedge rst_reg_n) if (port_reset_seen) port_comparing <= 1'b1;

  // FIRST REQUEST AND WRITE BEATS
  // From a random start the request fields are compared only in cycles with rdreq_valid high after the first
  // core reset, and wr_addr and wr_data only in cycles with wr_valid high. They have no reset in either release,
  // and the interface defines them only while a request or beat is offered (Fisher-RSV interface, Read request
  // port and Write stream). Both ports show the word under their two-word FIFO's read pointer, so after the
  // first request moves the port shows the second word, which holds its drawn value until it is first written.
  // From zeros they are compared in every cycle like the other outputs.
`ifdef LOCKSTEP_RANDOM_START
  logic   rdreq_loaded = 1'b0;
  logic   wr_loaded = 1'b0;
  wire    rdreq_offered = work_rdreq_valid || ref_rdreq_valid;
  wire    wr_offered = work_wr_valid || ref_wr_valid;
`else
  logic   rdreq_loaded = 1'b1;
  logic   wr_loaded = 1'b1;
  wire    rdreq_offered = 1'b1;
  wire    wr_offered = 1'b1;
`endif
  longint rdreq_early_count = 0;  // cycles with a request field apart before the first request
  longint rdreq_early_last = -1;
  longint wr_early_count = 0;     // cycles with wr_addr or wr_data apart before the first write beat
  longint wr_early_last = -1;

`define LOCKSTEP_CHECK(port, clock, count) \
  if (work_``port !== ref_``port) \
    $error("lockstep %s differs in %s cycle %0d (%.3f ns): working %h, reference %h", \
           `"port`", `"clock`", count, $realtime, work_``port, ref_``port);

  always @(negedge clk) begin
    if (core_comparing) begin
      if (!rdreq_loaded && (work_rdreq_valid || ref_rdreq_valid)) begin
        rdreq_loaded = 1'b1;
        $display("lockstep rdreq fields compared from clk cycle %0d, apart in %0d cycles before it, last in cycle %0d",
                 core_cycle, rdreq_early_count, rdreq_early_last);
      end
      if (!wr_loaded && (work_wr_valid || ref_wr_valid)) begin
        wr_loaded = 1'b1;
        $display("lockstep wr fields compared from clk cycle %0d, apart in %0d cycles before it, last in cycle %0d",
                 core_cycle, wr_early_count, wr_early_last);
      end
      `LOCKSTEP_CHECK(rdreq_valid, clk, core_cycle)
      if (rdreq_loaded && rdreq_offered) begin
        `LOCKSTEP_CHECK(rdreq_addr, clk, core_cycle)
        `LOCKSTEP_CHECK(rdreq_shape, clk, core_cycle)
        `LOCKSTEP_CHECK(rdreq_tag, clk, core_cycle)
      end else if (!rdreq_loaded && work_rdreq_addr !== ref_rdreq_addr || work_rdreq_shape !== ref_rdreq_shape ||
                   work_rdreq_tag !== ref_rdreq_tag) begin
        rdreq_early_count = rdreq_early_count + 1;
        rdreq_early_last = core_cycle;
      end
      `LOCKSTEP_CHECK(rdret_ready, clk, core_cycle)
      `LOCKSTEP_CHECK(wr_valid, clk, core_cycle)
      `LOCKSTEP_CHECK(wr_sop, clk, core_cycle)
      `LOCKSTEP_CHECK(wr_eop, clk, core_cycle)
      if (wr_loaded && wr_offered) begin
        `LOCKSTEP_CHECK(wr_addr, clk, core_cycle)
        `LOCKSTEP_CHECK(wr_data, clk, core_cycle)
      end else if (!wr_loaded && work_wr_addr !== ref_wr_addr || work_wr_data !== ref_wr_data) begin
        wr_early_count = wr_early_count + 1;
        wr_early_last = core_cycle;
      end
      `LOCKSTEP_CHECK(scan_out, clk, core_cycle)
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge clk_reg) begin
    if (port_comparing) begin
      `LOCKSTEP_CHECK(reg_ack, clk_reg, port_cycle)
      `LOCKSTEP_CHECK(reg_rdata, clk_reg, port_cycle)
      port_cycle <= port_cycle + 1;
    end
  end

  final begin
    if (!rdreq_loaded) $display("lockstep rdreq fields never compared: no request after the first core reset");
    if (!wr_loaded) $display("lockstep wr fields never compared: no write beat after the first core reset");
  end

`undef LOCKSTEP_CHECK

endmodule
