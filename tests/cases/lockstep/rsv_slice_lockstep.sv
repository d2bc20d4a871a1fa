// Lockstep pair of the slice: the working design and the reference release side by side under the slice's name.
module rsv_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         tile_sop,
  input  logic         tile_eop,
  input  logic [255:0] tile_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sop,
  output logic         pix_eop,
  output logic         pix_slot,
  output logic [255:0] pix_data,
  output logic [6:0]   occ_retire,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // OUTPUTS OF BOTH DESIGNS
  logic         work_tile_ready, ref_tile_ready;
  logic         work_pix_valid, ref_pix_valid;
  logic         work_pix_sop, ref_pix_sop;
  logic         work_pix_eop, ref_pix_eop;
  logic         work_pix_slot, ref_pix_slot;
  logic [255:0] work_pix_data, ref_pix_data;
  logic [6:0]   work_occ_retire, ref_occ_retire;
  logic [7:0]   work_scan_out, ref_scan_out;

  work_rsv_slice u_work (
    .clk, .rst_n, .tile_valid, .tile_sop, .tile_eop, .tile_data, .pix_ready, .cfg_valid, .cfg_addr, .cfg_data,
    .scan_en, .test_mode, .scan_in,
    .tile_ready (work_tile_ready),
    .pix_valid  (work_pix_valid),
    .pix_sop    (work_pix_sop),
    .pix_eop    (work_pix_eop),
    .pix_slot   (work_pix_slot),
    .pix_data   (work_pix_data),
    .occ_retire (work_occ_retire),
    .scan_out   (work_scan_out)
  );

  ref_rsv_slice u_ref (
    .clk, .rst_n, .tile_valid, .tile_sop, .tile_eop, .tile_data, .pix_ready, .cfg_valid, .cfg_addr, .cfg_data,
    .scan_en, .test_mode, .scan_in,
    .tile_ready (ref_tile_ready),
    .pix_valid  (ref_pix_valid),
    .pix_sop    (ref_pix_sop),
    .pix_eop    (ref_pix_eop),
    .pix_slot   (ref_pix_slot),
    .pix_data   (ref_pix_data),
    .occ_retire (ref_occ_retire),
    .scan_out   (ref_scan_out)
  );

  // PORTS FROM THE WORKING DESIGN
  assign tile_ready = work_tile_ready;
  assign pix_valid = work_pix_valid;
  assign pix_sop = work_pix_sop;
  assign pix_eop = work_pix_eop;
  assign pix_slot = work_pix_slot;
  assign pix_data = work_pix_data;
  assign occ_retire = work_occ_retire;
  assign scan_out = work_scan_out;

  // COMPARISON
  // Every output is compared in every clk cycle, valid or not, from the first rise of rst_n after it was seen
  // low, except pix_data from a random start (below). Before that the outputs are undefined, since the reset is
  // synchronous (Fisher-RSV interface, Slice ports).
  // The sample is taken on the falling edge because registers behind clock gates update a delta after the
  // rising edge, and the two releases gate different registers.
  logic   reset_seen = 1'b0;
  logic   comparing = 1'b0;
  longint cycle = 0;

  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  always @(posedge rst_n) if (reset_seen) comparing <= 1'b1;

  // FIRST PIXEL BEAT
  // From a random start pix_data is compared only from the first cycle with pix_valid high after the first
  // reset. It has no reset in either release and holds its drawn value until the first load, and the interface
  // defines a beat's fields only while the beat is offered and gives them no value while pix_valid is low
  // (Fisher-RSV interface, Slice ports and Write stream). From zeros it is compared in every cycle like the
  // other outputs.
`ifdef LOCKSTEP_RANDOM_START
  logic   pix_loaded = 1'b0;
`else
  logic   pix_loaded = 1'b1;
`endif
  longint pix_early_count = 0;  // cycles with pix_data apart before the first beat
  longint pix_early_last = -1;

`define LOCKSTEP_CHECK(port) \
  if (work_``port !== ref_``port) \
    $error("lockstep %s differs in clk cycle %0d (%.3f ns): working %h, reference %h", \
           `"port`", cycle, $realtime, work_``port, ref_``port);

  always @(negedge clk) begin
    if (comparing) begin
      if (!pix_loaded && (work_pix_valid || ref_pix_valid)) begin
        pix_loaded = 1'b1;
        $display("lockstep pix_data compared from clk cycle %0d, apart in %0d cycles before it, last in cycle %0d",
                 cycle, pix_early_count, pix_early_last);
      end
      `LOCKSTEP_CHECK(tile_ready)
      `LOCKSTEP_CHECK(pix_valid)
      `LOCKSTEP_CHECK(pix_sop)
      `LOCKSTEP_CHECK(pix_eop)
      `LOCKSTEP_CHECK(pix_slot)
      if (pix_loaded) begin
        `LOCKSTEP_CHECK(pix_data)
      end else if (work_pix_data !== ref_pix_data) begin
        pix_early_count = pix_early_count + 1;
        pix_early_last = cycle;
      end
      `LOCKSTEP_CHECK(occ_retire)
      `LOCKSTEP_CHECK(scan_out)
      cycle <= cycle + 1;
    end
  end

  final if (!pix_loaded) $display("lockstep pix_data never compared: no pixel beat after the first reset");

`undef LOCKSTEP_CHECK

endmodule
