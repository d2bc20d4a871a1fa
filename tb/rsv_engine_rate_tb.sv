// Rate of the resolve engine over the edge shares and on one-fragment frames, and one-fragment pixels copied exactly.
`timescale 1ns/1ps
module rsv_engine_rate_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ID = 8'h02;
  localparam logic [7:0] REG_MASK_LO = 8'h04;
  localparam logic [7:0] REG_MASK_HI = 8'h05;
  localparam logic [7:0] REG_PLANE_LO = 8'h06;
  localparam logic [7:0] REG_PLANE_HI = 8'h07;
  localparam logic [7:0] REG_STRIDE = 8'h08;
  localparam logic [7:0] REG_DST_LO = 8'h0A;
  localparam logic [7:0] REG_DST_HI = 8'h0B;
  localparam logic [7:0] REG_SIZE = 8'h0D;
  localparam logic [7:0] REG_WEIGHT0 = 8'h10;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_COMMIT = 32'h2;
  localparam logic [31:0] ID_VALUE = 32'h5253_5601;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;

  localparam int NORMAL_LIMIT = 40;     // clk_reg cycles to reg_ack
  localparam int RESET_LIMIT = 400;     // the same for the first transfer after reset
  localparam real CLK_REG_PERIOD = 5.0;
  localparam real RATE_GOAL = 2.0;      // resolved pixels a cycle at 4 taps
  localparam int LATENCY_MIN = 64;
  localparam int LATENCY_MAX = 128;
  localparam int FIXED_LATENCY = 128;

  localparam int WR_ALWAYS = 0;
  localparam int WR_RANDOM = 1;

  localparam logic [63:0] EXAMPLE_AA = 64'h3060_7C00_7D01_FE5A;   // tile 1, pixel (2, 0), plane 2
  localparam logic [63:0] EXAMPLE_55 = 64'h3C00_3800_8000_3555;   // tile 1, pixel (1, 0), plane 1

  // CLOCKS AND RESETS
  real  clk_period = 0.69;
  logic clk = 0;
  logic clk_reg = 0;
  logic rst_n = 0;
  logic rst_reg_n = 0;

  // PORTS
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [39:0]  rdreq_addr;
  logic [19:0]  rdreq_shape;
  logic [7:0]   rdreq_tag;
  logic         rdret_valid;
  logic         rdret_ready;
  logic [511:0] rdret_data;
  logic [7:0]   rdret_tag;
  logic         wr_valid;
  logic         wr_ready;
  logic         wr_sop;
  logic         wr_eop;
  logic [39:0]  wr_addr;
  logic [255:0] wr_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  // DRIVE DELAY
  // Synchronous inputs reach the engine 100 ps after the edge they are driven on, so that a netlist whose clock
  // passes buffers never takes a value on its own driving edge.
  wire         drive_rdreq_ready;
  wire         drive_rdret_valid;
  wire [511:0] drive_rdret_data;
  wire [7:0]   drive_rdret_tag;
  wire         drive_wr_ready;
  wire         drive_reg_req;
  wire         drive_reg_write;
  wire [7:0]   drive_reg_addr;
  wire [31:0]  drive_reg_wdata;

  assign #0.1 drive_rdreq_ready = rdreq_ready;
  assign #0.1 drive_rdret_valid = rdret_valid;
  assign #0.1 drive_rdret_data = rdret_data;
  assign #0.1 drive_rdret_tag = rdret_tag;
  assign #0.1 drive_wr_ready = wr_ready;
  assign #0.1 drive_reg_req = reg_req;
  assign #0.1 drive_reg_write = reg_write;
  assign #0.1 drive_reg_addr = reg_addr;
  assign #0.1 drive_reg_wdata = reg_wdata;

  rsv_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (drive_rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_shape (rdreq_shape),
    .rdreq_tag   (rdreq_tag),
    .rdret_valid (drive_rdret_valid),
    .rdret_ready (rdret_ready),
    .rdret_data  (drive_rdret_data),
    .rdret_tag   (drive_rdret_tag),
    .wr_valid    (wr_valid),
    .wr_ready    (drive_wr_ready),
    .wr_sop      (wr_sop),
    .wr_eop      (wr_eop),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .reg_req     (drive_reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (drive_reg_write),
    .reg_addr    (drive_reg_addr),
    .reg_wdata   (drive_reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // READ SOURCE
  // A fixed-latency run answers reads from the responder below; the fabric model then sees no request and
  // only takes and checks the write stream.
  bit           fixed_latency = 0;
  logic         fabric_rdreq_valid;
  logic         fabric_rdreq_ready;
  logic         fabric_rdret_valid;
  logic [511:0] fabric_rdret_data;
  logic [7:0]   fabric_rdret_tag;
  logic         fixed_rdreq_ready;
  logic         fixed_rdret_valid;
  logic [511:0] fixed_rdret_data;
  logic [7:0]   fixed_rdret_tag;

  assign fabric_rdreq_valid = rdreq_valid && !fixed_latency;
  assign rdreq_ready = fixed_latency ? fixed_rdreq_ready : fabric_rdreq_ready;
  assign rdret_valid = fixed_latency ? fixed_rdret_valid : fabric_rdret_valid;
  assign rdret_data = fixed_latency ? fixed_rdret_data : fabric_rdret_data;
  assign rdret_tag = fixed_latency ? fixed_rdret_tag : fabric_rdret_tag;

  rsv_fabric_model u_fabric (
    .clk         (clk),
    .rst_n       (rst_n),
    .rdreq_valid (fabric_rdreq_valid),
    .rdreq_ready (fabric_rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_shape (rdreq_shape),
    .rdreq_tag   (rdreq_tag),
    .rdret_valid (fabric_rdret_valid),
    .rdret_ready (rdret_ready),
    .rdret_data  (fabric_rdret_data),
    .rdret_tag   (fabric_rdret_tag),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_sop      (wr_sop),
    .wr_eop      (wr_eop),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  rsv_reg_host u_host (
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // RUN STATE
  string test_name = "";
  string case_name = "";
  int    errors = 0;
  int    frames_checked = 0;
  int    pixels_checked = 0;
  int    pixels_required = 0;
  real   watchdog_ns = 60000.0;
  bit    finished = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric.errors + u_fabric.u_image.errors + u_host.errors;
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (u_fabric.frame_open) u_fabric.report_progress();
    if (pixels_required == 0) fail("the run compared no frame");
    else if (pixels_checked != pixels_required)
      fail($sformatf("%0d pixels compared where the run's frames hold %0d", pixels_checked, pixels_required));
    $display("%s: %0d frames, %0d pixels compared, %0d errors", test_name, frames_checked, pixels_checked,
             total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk_reg) begin
    if (!finished && $realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      finish_run();
    end
    if (!finished && total_errors() > 200) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // FIXED-LATENCY RESPONDER
  // The fabric model draws each latency from 64 to 128 cycles, so a run that needs exactly 128 answers from this
  // queue instead. The fabric model still builds each beat from the case image.
  logic [511:0] fixed_data [$];
  logic [7:0]   fixed_tag [$];
  longint       fixed_issued [$];
  longint       cycle = 0;
  int           fixed_latency_min = 0;
  int           fixed_latency_max = 0;

  initial begin
    fixed_rdreq_ready = 0;
    fixed_rdret_valid = 0;
    fixed_rdret_data = '0;
    fixed_rdret_tag = '0;
  end

  task automatic fixed_request();
    logic [511:0] beat;
    int           tile;
    string        problem;
    if (!u_fabric.frame_open) fail($sformatf("read request at %h outside a frame", rdreq_addr));
    if (!u_fabric.build_beat(rdreq_addr, rdreq_shape, beat, tile, problem)) fail(problem);
    fixed_data.push_back(beat);
    fixed_tag.push_back(rdreq_tag);
    fixed_issued.push_back(cycle);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !fixed_latency) begin
      fixed_data.delete();
      fixed_tag.delete();
      fixed_issued.delete();
      fixed_rdreq_ready <= 0;
      fixed_rdret_valid <= 0;
    end else begin
      if (rdreq_valid && fixed_rdreq_ready) fixed_request();
      if (fixed_rdret_valid && rdret_ready) begin
        if (cycle - fixed_issued[0] < fixed_latency_min) fixed_latency_min = int'(cycle - fixed_issued[0]);
        if (cycle - fixed_issued[0] > fixed_latency_max) fixed_latency_max = int'(cycle - fixed_issued[0]);
        void'(fixed_data.pop_front());
        void'(fixed_tag.pop_front());
        void'(fixed_issued.pop_front());
      end
      if (fixed_issued.size() > 0 && fixed_issued[0] + FIXED_LATENCY <= cycle + 1) begin
        fixed_rdret_valid <= 1;
        fixed_rdret_data <= fixed_data[0];
        fixed_rdret_tag <= fixed_tag[0];
      end else begin
        fixed_rdret_valid <= 0;
      end
      fixed_rdreq_ready <= 1;
    end
  end

  // PIXEL CLASSES
  // The copy run sorts every written pixel by its mask: 0 zero, 1 one fragment k above 0 (0x55, 0xAA, 0xFF),
  // 2 two or more fragments.
  bit           watch_classes = 0;
  int           class_compared [3];
  int           class_wrong [3];
  int           special_compared = 0;
  bit           row_open = 0;
  int           row_tile = 0;
  int           row_y = 0;
  logic [255:0] row_first = '0;

  function automatic int pixel_class(input logic [7:0] mask);
    if (mask == 8'h00) return 0;
    if (mask == {4{mask[1:0]}}) return 1;
    return 2;
  endfunction

  function automatic bit has_special(input logic [63:0] value);
    for (int c = 0; c < 4; c++) begin
      if (value[16 * c +: 16] == 16'h8000 || value[16 * c + 10 +: 5] == 5'h1F) return 1;
    end
    return 0;
  endfunction

  task automatic classify_row(input logic [511:0] row);
    logic [511:0] expected;
    logic [7:0]   mask;
    logic [63:0]  want;
    logic [63:0]  got;
    int           kind;
    expected = u_fabric.u_image.expected_row(0, row_tile, row_y);
    for (int x = 0; x < 8; x++) begin
      mask = u_fabric.u_image.mask_of(row_tile, 8 * row_y + x);
      want = expected[64 * x +: 64];
      got = row[64 * x +: 64];
      kind = pixel_class(mask);
      class_compared[kind]++;
      if (kind == 1 && has_special(want)) special_compared++;
      if (got !== want) class_wrong[kind]++;
      if (row_tile == 1 && row_y == 0 && x == 1 && (mask != 8'h55 || got !== EXAMPLE_55))
        fail($sformatf("tile 1 pixel (1, 0), mask %h: got %h, expected %h", mask, got, EXAMPLE_55));
      if (row_tile == 1 && row_y == 0 && x == 2 && (mask != 8'hAA || got !== EXAMPLE_AA))
        fail($sformatf("tile 1 pixel (2, 0), mask %h: got %h, expected %h", mask, got, EXAMPLE_AA));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) row_open = 0;
    else if (watch_classes && wr_valid && wr_ready) begin
      if (wr_sop) begin
        row_tile = int'((wr_addr - u_fabric.frame_dst_base) / 512);
        row_y = int'((wr_addr - u_fabric.frame_dst_base) % 512 / 64);
        row_first = wr_data;
        row_open = 1;
      end else if (row_open && wr_eop) begin
        row_open = 0;
        classify_row({wr_data, row_first});
      end
    end
  end

  // REGISTER ACCESS
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int limit = NORMAL_LIMIT);
    logic [31:0] unused;
    bit          acked;
    u_host.access(1, address, data, limit, unused, acked);
    if (!acked) fail($sformatf("write of %h not acknowledged", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input int limit = NORMAL_LIMIT);
    bit acked;
    u_host.access(0, address, '0, limit, data, acked);
    if (!acked) fail($sformatf("read of %h not acknowledged", address));
  endtask

  // CASES
  task automatic prepare_case(input string name);
    longint unsigned mask_base;
    longint unsigned plane_base;
    longint unsigned dst_base;
    case_name = name;
    u_fabric.load_case({"tests/cases/", name});
    if (!u_fabric.u_image.loaded) begin
      fail($sformatf("case %s could not be loaded", name));
      finish_run();
    end
    mask_base = u_fabric.u_image.mask_base;
    plane_base = u_fabric.u_image.plane_base;
    dst_base = u_fabric.u_image.dst_base;
    write_register(REG_MASK_LO, mask_base[31:0]);
    write_register(REG_MASK_HI, {24'h0, mask_base[39:32]});
    write_register(REG_PLANE_LO, plane_base[31:0]);
    write_register(REG_PLANE_HI, {24'h0, plane_base[39:32]});
    write_register(REG_STRIDE, u_fabric.u_image.plane_stride[31:0]);
    write_register(REG_DST_LO, dst_base[31:0]);
    write_register(REG_DST_HI, {24'h0, dst_base[39:32]});
    write_register(REG_SIZE, {u_fabric.u_image.height[15:0], u_fabric.u_image.width[15:0]});

    // set 0 into the inactive set, then an idle commit
    for (int n = 0; n < 10; n++) write_register(REG_WEIGHT0 + 8'(n), u_fabric.u_image.weights[n]);
    write_register(REG_CONTROL, CONTROL_COMMIT);
  endtask

  // FRAMES
  task automatic poll_until_done(input string label);
    logic [31:0] status;
    forever begin
      read_register(REG_STATUS, status);
      if (status[ERROR]) begin
        fail($sformatf("%s: ERROR set during a frame", label));
        return;
      end
      if (status[DONE]) begin
        if (status[BUSY]) fail($sformatf("%s: BUSY and DONE both set", label));
        if (!u_fabric.frame_complete())
          fail($sformatf("%s: DONE read with %0d of %0d rows written", label, u_fabric.rows_done,
                         u_fabric.tiles * 8));
        return;
      end
      if (!status[BUSY]) begin
        fail($sformatf("%s: neither BUSY nor DONE while the frame runs", label));
        return;
      end
    end
  endtask

  task automatic run_frame(input string label);
    int compared;
    u_fabric.begin_frame(u_fabric.u_image.dst_base);
    fixed_latency_min = 1 << 30;
    fixed_latency_max = 0;
    write_register(REG_CONTROL, CONTROL_START);
    poll_until_done(label);
    u_fabric.close_frame(compared);
    pixels_checked += compared;
    pixels_required += u_fabric.tiles * 64;
    frames_checked++;
    $display("%s: frame of %s, %0d tiles, %0d pixels compared", label, case_name, u_fabric.tiles, compared);
    repeat (200) @(posedge clk);
  endtask

  // TESTS
  task automatic test_rate(input string name, input bit fixed);
    int  cycles;
    int  latency_min;
    int  latency_max;
    real rate;
    fixed_latency = fixed;
    u_fabric.rdreq_ready_percent = 100;
    u_fabric.wr_mode = WR_ALWAYS;
    prepare_case(name);
    run_frame(test_name);

    cycles = int'(u_fabric.last_write_cycle - u_fabric.first_write_cycle + 1);
    rate = real'(u_fabric.u_image.width * u_fabric.u_image.height) / real'(cycles);
    latency_min = fixed ? fixed_latency_min : u_fabric.latency_min;
    latency_max = fixed ? fixed_latency_max : u_fabric.latency_max;
    $display("FIGURE pixels_per_cycle_%s %0.3f", test_name, rate);
    $display("FIGURE write_cycles_%s %0d", test_name, cycles);
    $display("FIGURE read_latency_min_%s %0d", test_name, latency_min);
    $display("FIGURE read_latency_max_%s %0d", test_name, latency_max);
    if (fixed && (latency_min != FIXED_LATENCY || latency_max != FIXED_LATENCY))
      fail($sformatf("read latency %0d..%0d, expected %0d throughout", latency_min, latency_max, FIXED_LATENCY));
    if (!fixed && (latency_min < LATENCY_MIN || latency_max > LATENCY_MAX))
      fail($sformatf("read latency %0d..%0d outside %0d..%0d", latency_min, latency_max, LATENCY_MIN,
                     LATENCY_MAX));
    if (rate < RATE_GOAL)
      fail($sformatf("%s (case %s) resolved %0.3f pixels a cycle, below %0.1f", test_name, name, rate, RATE_GOAL));
  endtask

  // The second frame throttles both streams, so the drain's reads also meet a full output FIFO.
  task automatic test_copy();
    string names [3] = '{"mask zero", "one fragment", "two or more fragments"};
    watch_classes = 1;
    prepare_case("copy");
    run_frame("copy");
    u_fabric.rdreq_ready_percent = 70;
    u_fabric.wr_mode = WR_RANDOM;
    u_fabric.wr_ready_percent = 40;
    run_frame("copy throttled");
    watch_classes = 0;

    for (int kind = 0; kind < 3; kind++) begin
      $display("copy: %s, %0d pixels compared, %0d differ", names[kind], class_compared[kind], class_wrong[kind]);
      if (class_compared[kind] == 0) fail($sformatf("no pixel of class %s was written", names[kind]));
      if (class_wrong[kind] != 0) fail($sformatf("%0d pixels of class %s differ", class_wrong[kind], names[kind]));
    end
    $display("copy: %0d one-fragment pixels hold -0, an infinity or a NaN", special_compared);
    if (special_compared == 0) fail("no one-fragment pixel holds a special value");
    if (class_compared[0] + class_compared[1] + class_compared[2] != pixels_required)
      fail($sformatf("%0d pixels sorted by mask, the frames hold %0d",
                     class_compared[0] + class_compared[1] + class_compared[2], pixels_required));
  endtask

  // RUN
  initial begin
    logic [31:0] id;
    int          seed;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.69;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rate0";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_ns = test_name == "wide20" ? 150000.0 : 60000.0;

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #1.37;
        forever #(CLK_REG_PERIOD / 2) clk_reg = ~clk_reg;
      end
    join_none

    #(10 * CLK_REG_PERIOD);
    rst_n = 1;
    rst_reg_n = 1;
    read_register(REG_ID, id, RESET_LIMIT);
    if (id != ID_VALUE) fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));

    case (test_name)
      "rate0", "rate5", "rate10", "rate20", "quarter", "wide20", "frag55", "fragmix", "fraghalf", "fragwork":
        test_rate(test_name, 0);
      "single128": test_rate("rate0", 1);
      "copy": test_copy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
