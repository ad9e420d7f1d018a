// hjt_slice testbench

`timescale 1ns/1ps

module hjt_slice_tb;

  import hjt_ref_model_pkg::*;

  localparam int NUM_BANKS = 4;
  localparam int SCAN_CHAINS = 27;
  localparam int NUM_BUCKETS = NUM_BANKS * 256;
  localparam int FILL_KEYS = (85 * 1024 * NUM_BANKS + 50) / 100;
  localparam int WORKLOAD_PROBES = 4096;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int RESET_REACH_EDGES = 3;
  localparam int SWEEP_READY_MIN = 256;
  localparam int SWEEP_READY_MAX = 272;

  localparam longint WATCHDOG_EDGES = 400000;
  localparam int AXIL_TIMEOUT = 400;
  localparam int QUIET_TIMEOUT = 20000;
  localparam int ERROR_LIMIT = 20;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SEED = 12'h00C;
  localparam bit [11:0] REG_BUILDS = 12'h010;
  localparam bit [11:0] REG_PROBES = 12'h014;
  localparam bit [11:0] REG_MATCHES = 12'h018;
  localparam bit [11:0] REG_DROPPED = 12'h01C;
  localparam bit [11:0] REG_DISPLACEMENTS = 12'h020;
  localparam bit [11:0] REG_OCCUPANCY = 12'h024;
  localparam bit [11:0] REG_STALLS = 12'h028;

  localparam bit [31:0] ID_VALUE = 32'h484A_0100 | 32'(NUM_BANKS);
  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_CLEAR = 32'h2;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_CLEARING = 32'h2;
  localparam bit [31:0] STATUS_OVERFLOW = 32'h4;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  typedef struct {
    bit [31:0]       key;
    bit [26:0]       row;
    longint unsigned not_before;
  } stream_item_t;

  // Clocks and resets
  real  period_ns = 1.2195;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Streams
  logic         build_valid = 1'b0;
  logic [63:0]  build_data = '0;
  wire          build_ready;
  logic         probe_valid = 1'b0;
  logic [63:0]  probe_data = '0;
  wire          probe_ready;
  wire          match_valid;
  logic         match_ready = 1'b0;
  wire  [127:0] match_data;

  // AXI4-Lite
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;

  // Scan, held off
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  hjt_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .build_valid    (build_valid),
    .build_ready    (build_ready),
    .build_data     (build_data),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_data     (probe_data),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hjt_ref_model model;

  // Bench state
  string test_name = "workload";
  int    error_count = 0;
  bit    checks_on = 1'b0;
  bit    finished = 1'b0;
  bit    break_cases = 1'b0;

  longint unsigned clk_edge = 0;
  longint unsigned axil_edge = 0;

  stream_item_t build_queue[$];
  stream_item_t probe_queue[$];
  int  build_gap_pct = 0;
  int  probe_gap_pct = 0;
  int  match_ready_pct = 100;
  bit  displacements_exact = 1'b0;
  bit  build_taken = 1'b0;
  bit  probe_taken = 1'b0;

  bit [26:0] next_build_row = '0;
  bit [26:0] next_probe_row = '0;
  bit [31:0] known_keys[$];

  // clk monitor state
  int              rst_low_count = 0;
  longint unsigned release_edge = 0;
  bit              sweep_watch = 1'b0;
  bit              expect_enable = 1'b1;
  bit              prev_match_valid = 1'b0;
  bit              prev_match_ready = 1'b0;
  logic [127:0]    prev_match_data = '0;
  bit              prev_build_stall = 1'b0;
  bit              prev_probe_stall = 1'b0;
  logic [63:0]     prev_build_data = '0;
  logic [63:0]     prev_probe_data = '0;
  bit [31:0]       stall_count = '0;
  longint unsigned builds_accepted = 0;
  longint unsigned probes_accepted = 0;
  longint unsigned words_taken = 0;
  longint unsigned last_accept_edge = 0;
  int              ready_low_run = 0;

  // acceptance and word records
  bit              record_builds = 1'b0;
  bit              record_probes = 1'b0;
  bit              record_words = 1'b0;
  longint unsigned build_edges[$];
  longint unsigned probe_edges[$];
  longint unsigned word_edges[$];
  bit [26:0]       word_probe_rows[$];
  longint unsigned build_row_edge[int unsigned];
  longint unsigned probe_row_edge[int unsigned];
  longint unsigned probe_word_edges[int unsigned][$];
  int              probe_match_count[int unsigned];

  // macro counts since the last core reset, and the instance of each
  // bank half and register file half
  longint unsigned words_since_reset = 0;
  longint unsigned held_edges = 0;
  bit              memories_placed = 1'b0;
  int              ram_index[NUM_BANKS][2];
  int              regfile_index[2];

  // AXI4-Lite monitor state
  int              axil_low_count = 0;
  int              core_low_axil_count = 0;
  bit              axil_aborted = 1'b0;
  bit              axil_aw_taken = 1'b0;
  bit              axil_w_taken = 1'b0;
  bit              axil_ar_taken = 1'b0;
  bit              axil_b_taken = 1'b0;
  bit              axil_r_taken = 1'b0;
  bit              axil_bvalid_seen = 1'b0;
  bit              axil_rvalid_seen = 1'b0;
  bit [1:0]        axil_b_resp = '0;
  bit [1:0]        axil_r_resp = '0;
  bit [31:0]       axil_r_data = '0;
  longint unsigned aw_edge = 0;
  longint unsigned w_edge = 0;
  longint unsigned ar_edge = 0;
  longint unsigned aw_count = 0;
  longint unsigned w_count = 0;
  longint unsigned ar_count = 0;
  longint unsigned b_count = 0;
  longint unsigned r_count = 0;
  bit              prev_bvalid = 1'b0;
  bit              prev_bready = 1'b0;
  bit [1:0]        prev_bresp = '0;
  bit              prev_rvalid = 1'b0;
  bit              prev_rready = 1'b0;
  bit [1:0]        prev_rresp = '0;
  bit [31:0]       prev_rdata = '0;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: edge %0d: %s", clk_edge, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run %s stopped", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", clk_edge, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Toggle axil_clk on every rising edge of clk, so that its rising
  // edges fall exactly on every second rising edge of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Stream drivers
  //
  // Inputs change on the falling edge of clk and outputs are read on the
  // rising edge, so no result depends on the order of processes that
  // wake on one edge.

  initial begin
    stream_item_t item;
    forever begin
      @(negedge clk);
      if (!build_valid || build_taken) begin
        build_valid = 1'b0;
        if (build_queue.size() > 0 && build_queue[0].not_before <= clk_edge
            && $urandom_range(99) >= build_gap_pct) begin
          item = build_queue.pop_front();
          build_valid = 1'b1;
          build_data = {5'b0, item.row, item.key};
        end
      end
    end
  end

  initial begin
    stream_item_t item;
    forever begin
      @(negedge clk);
      if (!probe_valid || probe_taken) begin
        probe_valid = 1'b0;
        if (probe_queue.size() > 0 && probe_queue[0].not_before <= clk_edge
            && $urandom_range(99) >= probe_gap_pct) begin
          item = probe_queue.pop_front();
          probe_valid = 1'b1;
          probe_data = {5'b0, item.row, item.key};
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      match_ready = ($urandom_range(99) < match_ready_pct);
    end
  end

  task automatic flush_streams();
    build_queue.delete();
    probe_queue.delete();
    build_valid = 1'b0;
    probe_valid = 1'b0;
  endtask

  task automatic push_build(bit [31:0] key, longint unsigned not_before = 0);
    build_queue.push_back('{key: key, row: next_build_row, not_before: not_before});
    next_build_row++;
    known_keys.push_back(key);
  endtask

  task automatic push_probe(bit [31:0] key, longint unsigned not_before = 0);
    probe_queue.push_back('{key: key, row: next_probe_row, not_before: not_before});
    next_probe_row++;
  endtask

  function automatic bit [31:0] some_known_key();
    if (known_keys.size() == 0) return $urandom;
    return known_keys[$urandom_range(known_keys.size() - 1)];
  endfunction

  // Random builds and probes, with repeated keys and keys already built
  task automatic push_mixed(int count, int probe_pct);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < probe_pct) begin
        if ($urandom_range(99) < 70) push_probe(some_known_key());
        else push_probe($urandom);
      end else begin
        if ($urandom_range(99) < 20) push_build(some_known_key());
        else push_build($urandom);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // clk domain monitor and checks

  function automatic void take_half(logic [63:0] half, bit stale);
    bit [26:0] probe_row;
    bit [26:0] build_row;
    if (half[63] !== 1'b1 || half[62:54] !== '0) begin
      fail($sformatf("malformed match half %h", half));
      return;
    end
    probe_row = half[53:27];
    build_row = half[26:0];
    if (stale) return;
    if (probe_match_count.exists(probe_row)) probe_match_count[probe_row]++;
    else probe_match_count[probe_row] = 1;
    if (!model.take_match(probe_row, build_row))
      fail($sformatf("unexpected match: probe row %0d, build row %0d", probe_row, build_row));
  endfunction

  always @(posedge clk) begin : clk_monitor
    longint unsigned edge_now;
    bit build_now;
    bit probe_now;
    bit match_now;
    bit stale;

    edge_now = clk_edge;
    build_now = (build_valid === 1'b1) && (build_ready === 1'b1);
    probe_now = (probe_valid === 1'b1) && (probe_ready === 1'b1);
    match_now = (match_valid === 1'b1) && (match_ready === 1'b1);
    build_taken = build_now;
    probe_taken = probe_now;

    if (edge_now >= WATCHDOG_EDGES) begin
      $display("BENCH FAIL: watchdog, run %s passed %0d edges of clk", test_name, WATCHDOG_EDGES);
      $finish;
    end

    // Enable the checks once the first core reset has reached the outputs
    if (!checks_on && rst_low_count >= RESET_REACH_EDGES) checks_on = 1'b1;

    if (checks_on) begin
      // no unknown control output
      if ($isunknown({build_ready, probe_ready, match_valid}))
        fail("build_ready, probe_ready or match_valid is unknown");

      // readys and match_valid low in a core reset
      if (rst_low_count >= RESET_REACH_EDGES && (build_ready === 1'b1 || probe_ready === 1'b1 || match_valid === 1'b1))
        fail("build_ready, probe_ready or match_valid high in a core reset");

      // readys low through the sweep after a core reset
      if (sweep_watch && rst_n) begin
        if (build_ready === 1'b1 || probe_ready === 1'b1) begin
          if (edge_now - release_edge <= SWEEP_READY_MIN)
            fail($sformatf("stream ready high %0d edges after rst_n rose, inside the sweep", edge_now - release_edge));
          else
            note($sformatf("stream readys rose %0d edges after rst_n rose", edge_now - release_edge));
          if (build_ready !== probe_ready)
            fail("build_ready and probe_ready did not rise together after the sweep");
          sweep_watch = 1'b0;
        end else if (expect_enable && edge_now - release_edge > SWEEP_READY_MAX) begin
          fail($sformatf("stream readys still low %0d edges after rst_n rose", edge_now - release_edge));
          sweep_watch = 1'b0;
        end
      end

      // streams held until taken
      if (rst_n && rst_low_count == 0) begin
        if (prev_build_stall && (build_valid !== 1'b1 || build_data !== prev_build_data))
          fail("build_valid fell or build_data changed before the transfer");
        if (prev_probe_stall && (probe_valid !== 1'b1 || probe_data !== prev_probe_data))
          fail("probe_valid fell or probe_data changed before the transfer");
        if (prev_match_valid && !prev_match_ready && (match_valid !== 1'b1 || match_data !== prev_match_data))
          fail("match_valid fell or match_data changed before the transfer");
      end

      // acceptance in order, build first
      if (build_now) begin
        model.insert(build_data[31:0], build_data[58:32]);
        builds_accepted++;
        last_accept_edge = edge_now;
        build_row_edge[build_data[58:32]] = edge_now;
        if (record_builds) build_edges.push_back(edge_now);
        if (build_data[63:59] != 0) fail("bench drove a build with nonzero bits 63:59");
      end
      if (probe_now) begin
        void'(model.probe(probe_data[31:0], probe_data[58:32]));
        probes_accepted++;
        last_accept_edge = edge_now;
        probe_row_edge[probe_data[58:32]] = edge_now;
        if (record_probes) probe_edges.push_back(edge_now);
      end

      // matches; words still leaving at the start of a reset are not scored
      if (match_now) begin
        stale = (rst_low_count > 0) || !rst_n;
        words_taken++;
        if (record_words) begin
          word_edges.push_back(edge_now);
          word_probe_rows.push_back(match_data[53:27]);
        end
        take_half(match_data[63:0], stale);
        if (match_data[127:64] !== '0) take_half(match_data[127:64], stale);
        if (!stale) begin
          words_since_reset++;
          probe_word_edges[match_data[53:27]].push_back(edge_now);
          if (match_data[127:64] !== '0 && match_data[117:91] != match_data[53:27])
            probe_word_edges[match_data[117:91]].push_back(edge_now);
        end
      end

      // stall cycles
      if (rst_n && rst_low_count == 0
          && ((build_valid === 1'b1 && build_ready !== 1'b1) || (probe_valid === 1'b1 && probe_ready !== 1'b1)))
        stall_count++;

      if (probe_ready === 1'b1) ready_low_run = 0;
      else ready_low_run++;

      // output register held, so the register files may read the head again
      if (rst_n && rst_low_count == 0 && match_valid === 1'b1 && match_ready !== 1'b1) held_edges++;
    end

    prev_build_stall = (build_valid === 1'b1) && (build_ready !== 1'b1);
    prev_probe_stall = (probe_valid === 1'b1) && (probe_ready !== 1'b1);
    prev_build_data = build_data;
    prev_probe_data = probe_data;
    prev_match_valid = (match_valid === 1'b1);
    prev_match_ready = match_ready;
    prev_match_data = match_data;

    // Track rst_n; the model follows the table back to empty
    if (!rst_n) begin
      if (rst_low_count == 0) begin
        model.reset();
        stall_count = '0;
        expect_enable = 1'b1;
        sweep_watch = 1'b0;
      end
      rst_low_count++;
    end else begin
      if (rst_low_count > 0) begin
        release_edge = edge_now;
        sweep_watch = 1'b1;
      end
      rst_low_count = 0;
    end

    clk_edge = edge_now + 1;
  end

  // Zero the macro counts on the falling edges in a core reset, away from
  // the rising edges on which the models count
  always @(negedge clk) begin
    if (!rst_n) begin
      fakeram_256x128_counts::restart();
      fakeregfile_128x64_counts::restart();
      words_since_reset = 0;
      held_edges = 0;
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite monitor and checks

  always @(posedge axil_clk) begin : axil_monitor
    longint unsigned edge_now;
    longint unsigned writes_open;
    longint unsigned reads_open;

    edge_now = axil_edge;
    axil_aw_taken = (s_axil_awvalid === 1'b1) && (s_axil_awready === 1'b1);
    axil_w_taken = (s_axil_wvalid === 1'b1) && (s_axil_wready === 1'b1);
    axil_ar_taken = (s_axil_arvalid === 1'b1) && (s_axil_arready === 1'b1);
    axil_b_taken = (s_axil_bvalid === 1'b1) && (s_axil_bready === 1'b1);
    axil_r_taken = (s_axil_rvalid === 1'b1) && (s_axil_rready === 1'b1);
    axil_bvalid_seen = (s_axil_bvalid === 1'b1);
    axil_rvalid_seen = (s_axil_rvalid === 1'b1);
    axil_b_resp = s_axil_bresp;
    axil_r_resp = s_axil_rresp;
    axil_r_data = s_axil_rdata;
    if (axil_aw_taken) aw_edge = edge_now;
    if (axil_w_taken) w_edge = edge_now;
    if (axil_ar_taken) ar_edge = edge_now;

    writes_open = ((aw_count < w_count) ? aw_count : w_count) - b_count;
    reads_open = ar_count - r_count;

    // no response once the first edge of an AXI4-Lite reset has passed
    if (checks_on && (axil_low_count == 1 || axil_low_count == 2)
        && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1))
      fail("bvalid or rvalid high after the first edge of an AXI4-Lite reset");

    if (checks_on && axil_low_count != 1 && axil_low_count != 2) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("an AXI4-Lite ready or valid output is unknown");

      // no new access while either reset holds the slave
      if ((axil_low_count >= RESET_REACH_EDGES || core_low_axil_count >= RESET_REACH_EDGES)
          && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
        fail("AXI4-Lite awready, wready or arready high in a reset");

      // no response that was not asked for
      if (s_axil_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read outstanding");
      if (s_axil_bvalid === 1'b1 && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
        fail($sformatf("rresp %0d", s_axil_rresp));
      if (s_axil_rvalid === 1'b1 && s_axil_rresp == SLVERR && s_axil_rdata != 0)
        fail($sformatf("read with SLVERR returned %h, not 0", s_axil_rdata));

      // responses held until taken
      if (axil_low_count == 0) begin
        if (prev_bvalid && !prev_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== prev_bresp))
          fail("bvalid fell or bresp changed before bready");
        if (prev_rvalid && !prev_rready
            && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== prev_rresp || s_axil_rdata !== prev_rdata))
          fail("rvalid fell or the read response changed before rready");
      end
    end

    if (axil_aw_taken) aw_count++;
    if (axil_w_taken) w_count++;
    if (axil_ar_taken) ar_count++;
    if (axil_b_taken) b_count++;
    if (axil_r_taken) r_count++;

    prev_bvalid = (s_axil_bvalid === 1'b1);
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_rvalid = (s_axil_rvalid === 1'b1);
    prev_rready = s_axil_rready;
    prev_rresp = s_axil_rresp;
    prev_rdata = s_axil_rdata;

    // An AXI4-Lite reset ends every access
    if (!axil_rst_n) begin
      axil_low_count++;
      aw_count = 0;
      w_count = 0;
      ar_count = 0;
      b_count = 0;
      r_count = 0;
    end else begin
      axil_low_count = 0;
    end
    if (!rst_n) core_low_axil_count++;
    else core_low_axil_count = 0;

    axil_edge = edge_now + 1;
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master

  // Return on a falling edge of clk that comes just before a rising edge of axil_clk
  task automatic axil_sync();
    @(negedge clk);
    while (axil_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axil_drop();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            output bit [1:0] resp, output bit answered,
                            input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    bit aw_done;
    bit w_done;
    int bvalid_cycles;
    aw_done = 1'b0;
    w_done = 1'b0;
    bvalid_cycles = 0;
    answered = 1'b0;
    resp = 2'b11;
    axil_sync();
    for (int cycle = 0; cycle < AXIL_TIMEOUT; cycle++) begin
      if (cycle > 0) begin
        if (axil_aborted) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          return;
        end
        if (s_axil_awvalid && axil_aw_taken) begin
          s_axil_awvalid = 1'b0;
          aw_done = 1'b1;
        end
        if (s_axil_wvalid && axil_w_taken) begin
          s_axil_wvalid = 1'b0;
          w_done = 1'b1;
        end
        if (s_axil_bready && axil_b_taken) begin
          s_axil_bready = 1'b0;
          resp = axil_b_resp;
          answered = 1'b1;
          return;
        end
        if (axil_bvalid_seen) bvalid_cycles++;
      end
      if (!aw_done && !s_axil_awvalid && cycle >= aw_delay) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
      end
      if (!w_done && !s_axil_wvalid && cycle >= w_delay) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
      end
      s_axil_bready = (bvalid_cycles >= b_delay);
      axil_sync();
    end
    fail($sformatf("AXI4-Lite write to %h: no response in %0d cycles of axil_clk", addr, AXIL_TIMEOUT));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                           output bit answered, input int ar_delay = 0, input int r_delay = 0);
    bit ar_done;
    int rvalid_cycles;
    ar_done = 1'b0;
    rvalid_cycles = 0;
    answered = 1'b0;
    resp = 2'b11;
    data = '0;
    axil_sync();
    for (int cycle = 0; cycle < AXIL_TIMEOUT; cycle++) begin
      if (cycle > 0) begin
        if (axil_aborted) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          return;
        end
        if (s_axil_arvalid && axil_ar_taken) begin
          s_axil_arvalid = 1'b0;
          ar_done = 1'b1;
        end
        if (s_axil_rready && axil_r_taken) begin
          s_axil_rready = 1'b0;
          resp = axil_r_resp;
          data = axil_r_data;
          answered = 1'b1;
          return;
        end
        if (axil_rvalid_seen) rvalid_cycles++;
      end
      if (!ar_done && !s_axil_arvalid && cycle >= ar_delay) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = addr;
      end
      s_axil_rready = (rvalid_cycles >= r_delay);
      axil_sync();
    end
    fail($sformatf("AXI4-Lite read of %h: no response in %0d cycles of axil_clk", addr, AXIL_TIMEOUT));
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = OKAY,
                           bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit answered;
    axil_write(addr, data, strb, resp, answered);
    if (!answered) fail($sformatf("write of %h to %h was not answered", data, addr));
    else if (resp != expect_resp)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = OKAY);
    bit [1:0] resp;
    bit answered;
    axil_read(addr, data, resp, answered);
    if (!answered) fail($sformatf("read of %h was not answered", addr));
    else if (resp != expect_resp)
      fail($sformatf("read of %h: response %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) fail($sformatf("%s reads %h (%0d), expected %h (%0d)", name, data, data, value, value));
  endtask

  // Allow 2% of the count, at least 4, between the slice and the model
  function automatic int unsigned displacement_slack(int unsigned count);
    return (count / 50 > 4) ? count / 50 : 4;
  endfunction

  task automatic check_counters(string when);
    bit [31:0] status;
    bit [31:0] counted_displacements;
    bit [31:0] counted_occupancy;
    reg_expect(REG_BUILDS, model.builds, {"BUILDS ", when});
    reg_expect(REG_PROBES, model.probes, {"PROBES ", when});
    reg_expect(REG_MATCHES, model.match_total, {"MATCHES ", when});
    reg_expect(REG_DROPPED, model.dropped, {"DROPPED ", when});
    // Overlapping chains can visit a bucket in another order than the model,
    // so DISPLACEMENTS is exact only while chains can't overtake each other.
    reg_read(REG_DISPLACEMENTS, counted_displacements);
    if (displacements_exact) begin
      if (counted_displacements != model.displacements)
        fail($sformatf("DISPLACEMENTS %s reads %h (%0d), expected %h (%0d)", when, counted_displacements,
                       counted_displacements, model.displacements, model.displacements));
    end else begin
      if (counted_displacements > model.displacements + displacement_slack(model.displacements) ||
          counted_displacements + displacement_slack(model.displacements) < model.displacements) begin
        fail($sformatf("DISPLACEMENTS %s reads %0d, the model gives %0d", when, counted_displacements,
                       model.displacements));
      end
    end
    reg_read(REG_OCCUPANCY, counted_occupancy);
    if (counted_occupancy != model.occupancy)
      fail($sformatf("OCCUPANCY %s reads %h (%0d), expected %h (%0d)", when, counted_occupancy, counted_occupancy,
                     model.occupancy, model.occupancy));
    reg_expect(REG_STALLS, stall_count, {"STALLS ", when});
    reg_read(REG_STATUS, status);
    if (status[2] != model.overflow) fail($sformatf("STATUS.OVERFLOW is %0d %s, expected %0d", status[2], when, model.overflow));
    note($sformatf("counters %s: builds %0d, probes %0d, matches %0d, dropped %0d, displacements %0d, occupancy %0d, stalls %0d",
                   when, model.builds, model.probes, model.match_total, model.dropped, model.displacements,
                   model.occupancy, stall_count));
    check_memories(when, counted_occupancy, counted_displacements);
  endtask

  // ------------------------------------------------------------------
  // Macro accesses

  function automatic int text_index(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // Find each macro by its instance name, which keeps the RTL's hierarchy
  // as text in a flattened netlist
  task automatic place_memories();
    string name;
    int at;
    int bank;
    int half;
    foreach (ram_index[k, h]) ram_index[k][h] = -1;
    foreach (regfile_index[h]) regfile_index[h] = -1;
    foreach (fakeram_256x128_counts::instance_name[i]) begin
      name = fakeram_256x128_counts::instance_name[i];
      at = text_index(name, "u_bank[");
      half = (text_index(name, "u_sram_lo") >= 0) ? 0 : (text_index(name, "u_sram_hi") >= 0) ? 1 : -1;
      bank = -1;
      if (at >= 0) begin
        bank = 0;
        for (int c = at + 7; c < name.len() && name[c] != "]"; c++) bank = bank * 10 + int'(name[c]) - int'("0");
      end
      if (bank < 0 || bank >= NUM_BANKS || half < 0 || ram_index[bank][half] >= 0)
        fail($sformatf("bench: macro %s has no bank half of its own", name));
      else
        ram_index[bank][half] = i;
    end
    foreach (fakeregfile_128x64_counts::instance_name[i]) begin
      name = fakeregfile_128x64_counts::instance_name[i];
      half = (text_index(name, "u_rf_lo") >= 0) ? 0 : (text_index(name, "u_rf_hi") >= 0) ? 1 : -1;
      if (half < 0 || regfile_index[half] >= 0)
        fail($sformatf("bench: register file %s has no half of its own", name));
      else
        regfile_index[half] = i;
    end
    memories_placed = 1'b1;
    foreach (ram_index[k, h]) if (ram_index[k][h] < 0) memories_placed = 1'b0;
    foreach (regfile_index[h]) if (regfile_index[h] < 0) memories_placed = 1'b0;
    if (!memories_placed)
      fail($sformatf("bench: found %0d fakeram_256x128 and %0d fakeregfile_128x64, expected %0d and 2",
                     fakeram_256x128_counts::instance_name.size(), fakeregfile_128x64_counts::instance_name.size(),
                     2 * NUM_BANKS));
  endtask

  // Compare the macro accesses since the last core reset with the model and
  // the counters. Call with the slice idle and every match taken.
  task automatic check_memories(string when, bit [31:0] occupancy, bit [31:0] displacements);
    int low;
    int high;
    longint unsigned reads;
    longint unsigned sweep_words;
    longint unsigned write_backs;
    longint unsigned regfile_reads;
    longint unsigned regfile_writes;
    string bank_text;

    if (!memories_placed) place_memories();
    if (!memories_placed) return;

    write_backs = 0;
    bank_text = "";
    sweep_words = fakeram_256x128_counts::written_zero[ram_index[0][0]];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      low = ram_index[bank][0];
      high = ram_index[bank][1];

      // both halves of a bank on one enable
      if (fakeram_256x128_counts::enabled[low] != fakeram_256x128_counts::enabled[high]
          || fakeram_256x128_counts::written[low] != fakeram_256x128_counts::written[high])
        fail($sformatf("bank %0d macros %s: enabled %0d and %0d edges, written %0d and %0d", bank, when,
                       fakeram_256x128_counts::enabled[low], fakeram_256x128_counts::enabled[high],
                       fakeram_256x128_counts::written[low], fakeram_256x128_counts::written[high]));
      if (fakeram_256x128_counts::enable_unknown[low] != 0 || fakeram_256x128_counts::enable_unknown[high] != 0)
        fail($sformatf("bank %0d macros %s: chip enable unknown on %0d and %0d edges", bank, when,
                       fakeram_256x128_counts::enable_unknown[low], fakeram_256x128_counts::enable_unknown[high]));

      // one read for each bucket that a request visits
      reads = fakeram_256x128_counts::enabled[low] - fakeram_256x128_counts::written[low];
      if (reads != model.bank_reads[bank])
        fail($sformatf("bank %0d macros %s: %0d reads, the model gives %0d", bank, when, reads,
                       model.bank_reads[bank]));
      bank_text = {bank_text, $sformatf(" %0d", reads)};

      // whole sweeps of zero words, the same in every bank
      if (fakeram_256x128_counts::written_zero[low] == 0 || fakeram_256x128_counts::written_zero[low] % 256 != 0
          || fakeram_256x128_counts::written_zero[low] != sweep_words)
        fail($sformatf("bank %0d macros %s: %0d zero words written, not whole sweeps of every bank", bank, when,
                       fakeram_256x128_counts::written_zero[low]));
      write_backs += fakeram_256x128_counts::written_since_zero[low];
    end

    // a write-back for each entry stored and each resident displaced
    if (write_backs != longint'(occupancy) + longint'(displacements))
      fail($sformatf("bank macros %s: %0d write-backs since the sweep, OCCUPANCY + DISPLACEMENTS is %0d", when,
                     write_backs, longint'(occupancy) + longint'(displacements)));

    // one write per word, and a read per word plus one per held edge at most
    regfile_reads = fakeregfile_128x64_counts::read[regfile_index[0]];
    regfile_writes = fakeregfile_128x64_counts::written[regfile_index[0]];
    if (fakeregfile_128x64_counts::read[regfile_index[1]] != regfile_reads
        || fakeregfile_128x64_counts::written[regfile_index[1]] != regfile_writes)
      fail($sformatf("register files %s: read %0d and %0d times, written %0d and %0d times", when, regfile_reads,
                     fakeregfile_128x64_counts::read[regfile_index[1]], regfile_writes,
                     fakeregfile_128x64_counts::written[regfile_index[1]]));
    if (fakeregfile_128x64_counts::enable_unknown[regfile_index[0]] != 0
        || fakeregfile_128x64_counts::enable_unknown[regfile_index[1]] != 0)
      fail($sformatf("register files %s: an enable was unknown", when));
    if (regfile_writes != words_since_reset)
      fail($sformatf("register files %s: written %0d times for %0d words", when, regfile_writes, words_since_reset));
    if (regfile_reads < words_since_reset || regfile_reads > words_since_reset + held_edges)
      fail($sformatf("register files %s: read %0d times for %0d words with the output held on %0d edges", when,
                     regfile_reads, words_since_reset, held_edges));

    note($sformatf("macros %s: bank reads%s, %0d write-backs, %0d sweeps, %0d words read %0d times", when,
                   bank_text, write_backs, sweep_words / 256, words_since_reset, regfile_reads));
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Call on a falling edge of clk; rst_n is sampled low on the next edges
  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    rst_n = 1'b0;
    flush_streams();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axil_reset(int cycles = AXIL_RESET_CYCLES);
    axil_sync();
    axil_rst_n = 1'b0;
    axil_aborted = 1'b1;
    axil_drop();
    repeat (cycles) axil_sync();
    axil_rst_n = 1'b1;
    axil_aborted = 1'b0;
  endtask

  // Both resets from one edge, each at its minimum length
  task automatic pulse_both_resets();
    axil_sync();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_aborted = 1'b1;
    axil_drop();
    flush_streams();
    repeat (AXIL_RESET_CYCLES) axil_sync();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_aborted = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Waits

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_streams_ready();
    int waited;
    waited = 0;
    while (build_ready !== 1'b1 || probe_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > QUIET_TIMEOUT) begin
        fail("stream readys never rose");
        return;
      end
    end
  endtask

  task automatic wait_streams_sent(string what);
    int waited;
    waited = 0;
    while (build_queue.size() > 0 || probe_queue.size() > 0 || build_valid || probe_valid) begin
      @(negedge clk);
      if (++waited > 4 * QUIET_TIMEOUT) begin
        fail($sformatf("%s: %0d builds and %0d probes never accepted", what, build_queue.size(), probe_queue.size()));
        flush_streams();
        return;
      end
    end
  endtask

  task automatic wait_status_clear(bit [31:0] mask, string what);
    bit [31:0] status;
    for (int tries = 0; tries < QUIET_TIMEOUT / 8; tries++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == 0) return;
    end
    fail($sformatf("%s: STATUS stays %h", what, status));
  endtask

  task automatic wait_matches(string what);
    int waited;
    waited = 0;
    while (model.expected_total != 0 || match_valid === 1'b1) begin
      @(negedge clk);
      if (++waited > QUIET_TIMEOUT) begin
        fail($sformatf("%s: %0d matches never delivered:%s", what, model.expected_total, model.missing_list(8)));
        model.flush();
        return;
      end
    end
    wait_edges(20);
    if (match_valid === 1'b1) fail($sformatf("%s: a match word appeared after every expected one", what));
  endtask

  // Send everything queued, let the slice go idle and take every match
  task automatic wait_quiet(string what);
    wait_streams_sent(what);
    wait_status_clear(STATUS_BUSY | STATUS_CLEARING, what);
    wait_matches(what);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic start_slice();
    pulse_both_resets();
    wait_streams_ready();
    reg_expect(REG_ID, ID_VALUE, "ID");
    match_ready_pct = 100;
  endtask

  // 1. Fill to 85% at full rate, then probe at full rate
  task automatic run_workload();
    longint unsigned cycles;
    int figure;
    int tenth_start;
    int tenth_end;

    start_slice();
    note($sformatf("workload: fill to %0d keys", FILL_KEYS));
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;
    build_edges.delete();
    record_builds = 1'b1;
    for (int i = 0; i < FILL_KEYS; i++) push_build($urandom);
    wait_streams_sent("workload fill");
    record_builds = 1'b0;
    wait_status_clear(STATUS_BUSY, "workload fill");

    if (build_edges.size() == FILL_KEYS) begin
      for (int tenth = 0; tenth < 10; tenth++) begin
        tenth_start = tenth * FILL_KEYS / 10;
        tenth_end = (tenth + 1) * FILL_KEYS / 10 - 1;
        cycles = build_edges[tenth_end] - build_edges[tenth_start];
        $display("build rate at %0d-%0d%% of the fill: %0d keys per 1000 cycles", tenth * 10, tenth * 10 + 10,
                 (1000 * (tenth_end - tenth_start) + cycles / 2) / cycles);
      end
      cycles = build_edges[FILL_KEYS - 1] - build_edges[0];
      figure = int'((1000 * longint'(FILL_KEYS - 1) + cycles / 2) / cycles);
      $display("FIGURE build_keys_per_kcycle %0d", figure);
      note($sformatf("fill: %0d keys in %0d cycles, dropped %0d", FILL_KEYS, cycles, model.dropped));
    end else begin
      fail($sformatf("workload fill recorded %0d acceptances, expected %0d", build_edges.size(), FILL_KEYS));
    end

    note($sformatf("workload: %0d probes", WORKLOAD_PROBES));
    probe_edges.delete();
    record_probes = 1'b1;
    for (int i = 0; i < WORKLOAD_PROBES; i++) begin
      if ($urandom_range(1) == 0) push_probe(some_known_key());
      else push_probe($urandom);
    end
    wait_streams_sent("workload probes");
    record_probes = 1'b0;
    if (probe_edges.size() == WORKLOAD_PROBES) begin
      cycles = probe_edges[WORKLOAD_PROBES - 1] - probe_edges[0];
      figure = int'((1000 * longint'(WORKLOAD_PROBES - 1) + cycles / 2) / cycles);
      $display("FIGURE probe_keys_per_kcycle %0d", figure);
      note($sformatf("probes: %0d keys in %0d cycles, %0d matches", WORKLOAD_PROBES, cycles, model.match_total));
    end else begin
      fail($sformatf("workload recorded %0d probe acceptances, expected %0d", probe_edges.size(), WORKLOAD_PROBES));
    end

    wait_quiet("workload");
    check_counters("after the workload");
  endtask

  // 2. Mixed traffic with repeated keys, wrap-around and colliding keys
  task automatic run_traffic();
    bit [31:0] wrap_keys[$];
    bit [31:0] same_home_keys[$];
    bit [31:0] repeated_keys[$];
    int last_bucket;

    start_slice();
    last_bucket = NUM_BUCKETS - 1;

    // keys homed on the last bucket of the last bank
    for (int i = 0; i < 12; i++) wrap_keys.push_back(model.key_near(last_bucket, 1));
    for (int i = 0; i < 6; i++) wrap_keys.push_back(model.key_near(last_bucket - 1, 1));
    // keys sharing one home, sent back to back
    begin
      bit [31:0] first_key;
      first_key = $urandom;
      same_home_keys.push_back(first_key);
      for (int i = 0; i < 9; i++) same_home_keys.push_back(model.key_near(model.home(first_key), 1));
    end
    for (int i = 0; i < 40; i++) repeated_keys.push_back($urandom);

    note("traffic: wrap-around and same-home builds at full rate");
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;
    foreach (wrap_keys[i]) push_build(wrap_keys[i]);
    foreach (same_home_keys[i]) push_build(same_home_keys[i]);
    foreach (same_home_keys[i]) push_build(same_home_keys[i]);
    foreach (wrap_keys[i]) push_probe(wrap_keys[i]);
    foreach (same_home_keys[i]) push_probe(same_home_keys[i]);
    wait_quiet("traffic, wrap-around");
    check_counters("after the wrap-around builds");

    note("traffic: mixed builds and probes with gaps and random match_ready");
    build_gap_pct = 30;
    probe_gap_pct = 30;
    match_ready_pct = 60;
    for (int round = 0; round < 4; round++) begin
      foreach (repeated_keys[i]) begin
        if ($urandom_range(1) == 0) push_build(repeated_keys[i]);
      end
      push_mixed(200, 45);
      foreach (repeated_keys[i]) begin
        if ($urandom_range(2) == 0) push_probe(repeated_keys[i]);
      end
      foreach (wrap_keys[i]) begin
        if ($urandom_range(3) == 0) push_probe(wrap_keys[i]);
      end
      wait_streams_sent("traffic round");
    end

    note("traffic: every repeated key probed");
    match_ready_pct = 100;
    foreach (repeated_keys[i]) push_probe(repeated_keys[i]);
    wait_quiet("traffic");
    check_counters("after the traffic");
  endtask

  // Pick keys whose homes are apart from every home already taken
  function automatic bit [31:0] lonely_key(ref int homes[$], input int bank);
    bit [31:0] key;
    bit near;
    forever begin
      key = $urandom;
      if (bank >= 0 && model.bank_of(model.home(key)) != bank) continue;
      near = 1'b0;
      foreach (homes[i]) begin
        if ((model.home(key) - homes[i] + NUM_BUCKETS) % NUM_BUCKETS < 3
            || (homes[i] - model.home(key) + NUM_BUCKETS) % NUM_BUCKETS < 3) near = 1'b1;
      end
      if (!near) begin
        homes.push_back(model.home(key));
        return key;
      end
    end
  endfunction

  // Probes of two keys with four matches each, homed in banks 1 and 2 and
  // sent in turn, so that both match registers fill faster than the
  // compactor drains them. Round robin then serves the two banks compare by
  // compare, until one of them has no compare left.
  task automatic compactor_turns(bit [31:0] first_key, bit [31:0] second_key, int rounds);
    bit        first_rows[int unsigned];
    bit [26:0] compare_rows[$];
    int left[2];
    int kind;
    int next_kind;
    int repeats;

    note($sformatf("latency: %0d probes with four matches each in banks %0d and %0d, in turn", 2 * rounds,
                   model.bank_of(model.home(first_key)), model.bank_of(model.home(second_key))));
    word_edges.delete();
    word_probe_rows.delete();
    record_words = 1'b1;
    for (int n = 0; n < rounds; n++) begin
      first_rows[next_probe_row] = 1'b1;
      push_probe(first_key);
      push_probe(second_key);
    end
    wait_quiet("latency, compactor turns");
    record_words = 1'b0;

    // each compare leaves as two words in a row
    for (int w = 0; w < word_probe_rows.size(); w += 2) begin
      if (w + 1 >= word_probe_rows.size() || word_probe_rows[w + 1] != word_probe_rows[w]) begin
        fail($sformatf("compactor turns: the matches of probe row %0d did not leave in two words in a row",
                       word_probe_rows[w]));
        return;
      end
      compare_rows.push_back(word_probe_rows[w]);
    end
    if (compare_rows.size() != 2 * rounds) begin
      fail($sformatf("compactor turns: %0d compares delivered, expected %0d", compare_rows.size(), 2 * rounds));
      return;
    end

    left[0] = rounds;
    left[1] = rounds;
    repeats = 0;
    for (int c = 0; c < compare_rows.size(); c++) begin
      kind = first_rows.exists(compare_rows[c]) ? 0 : 1;
      left[kind]--;
      if (c + 1 < compare_rows.size()) begin
        next_kind = first_rows.exists(compare_rows[c + 1]) ? 0 : 1;
        if (next_kind == kind && left[1 - kind] > 0) repeats++;
      end
    end
    note($sformatf("compactor turns: %0d compares, %0d times one bank twice in a row while the other waited",
                   compare_rows.size(), repeats));
    if (repeats != 0)
      fail($sformatf("compactor turns: one bank was served twice in a row %0d times while the other had matches",
                     repeats));
  endtask

  // 3. Edges from acceptance to the match port, and the drain of a burst
  task automatic run_latency();
    int homes[$];
    bit [31:0] single_keys[4];
    bit [31:0] burst_keys[4];
    bit [31:0] turn_keys[2];
    bit [26:0] row;
    longint unsigned accept_edge;
    longint unsigned first_word;
    longint unsigned second_word;
    int words;

    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    for (int n = 0; n < 4; n++) single_keys[n] = lonely_key(homes, -1);
    for (int bank = 0; bank < 4; bank++) burst_keys[bank] = lonely_key(homes, bank % NUM_BANKS);
    foreach (turn_keys[i]) turn_keys[i] = lonely_key(homes, i + 1);
    for (int n = 0; n < 4; n++) begin
      for (int copy = 0; copy <= n; copy++) push_build(single_keys[n]);
    end
    foreach (burst_keys[i]) begin
      for (int copy = 0; copy < 3; copy++) push_build(burst_keys[i]);
    end
    foreach (turn_keys[i]) begin
      for (int copy = 0; copy < 4; copy++) push_build(turn_keys[i]);
    end
    wait_quiet("latency builds");

    // one probe at a time into an idle slice
    for (int n = 0; n < 4; n++) begin
      row = next_probe_row;
      push_probe(single_keys[n]);
      wait_quiet("latency probe");
      accept_edge = probe_row_edge[row];
      words = probe_word_edges[row].size();
      if (words != (n + 2) / 2) begin
        fail($sformatf("probe with %0d matches left in %0d words, expected %0d", n + 1, words, (n + 2) / 2));
        continue;
      end
      // a word taken at edge e appeared on the port at edge e - 1
      first_word = probe_word_edges[row][0] - 1 - accept_edge;
      $display("latency, %0d matches: first word at edge %0d", n + 1, first_word);
      if (first_word > 10) fail($sformatf("probe with %0d matches: first word at edge %0d, expected 10", n + 1, first_word));
      if (words == 2) begin
        second_word = probe_word_edges[row][1] - 1 - accept_edge;
        $display("latency, %0d matches: second word at edge %0d", n + 1, second_word);
        if (second_word > 11)
          fail($sformatf("probe with %0d matches: second word at edge %0d, expected 11", n + 1, second_word));
      end
    end

    // back-to-back probes with three matches each, one home per bank
    note("latency: burst of four probes with three matches each");
    word_edges.delete();
    probe_edges.delete();
    record_words = 1'b1;
    record_probes = 1'b1;
    foreach (burst_keys[i]) push_probe(burst_keys[i]);
    wait_quiet("latency burst");
    record_words = 1'b0;
    record_probes = 1'b0;
    if (probe_edges.size() != 4 || probe_edges[3] - probe_edges[0] != 3)
      fail("burst probes were not accepted on consecutive edges");
    if (word_edges.size() < 6) begin
      fail($sformatf("burst of 12 matches left in %0d words", word_edges.size()));
    end else begin
      $display("burst: %0d words from edge %0d to %0d after the first acceptance",
               word_edges.size(), word_edges[0] - 1 - probe_edges[0], word_edges[$] - 1 - probe_edges[0]);
      if (word_edges[$] - word_edges[0] != word_edges.size() - 1)
        fail($sformatf("burst of %0d words took %0d cycles to drain", word_edges.size(),
                       word_edges[$] - word_edges[0] + 1));
    end

    compactor_turns(turn_keys[0], turn_keys[1], 12);
    check_counters("after the latency probes");
  endtask

  // 4. Builds at edges 0, 1 and 2 and a probe at edge 3
  task automatic run_arbiter();
    bit [31:0] key;
    bit [26:0] build_row;
    bit [26:0] probe_row;
    longint unsigned start_edge;
    int probe_offsets[4] = '{3, 2, 1, 4};

    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    for (int round = 0; round < 8; round++) begin
      key = $urandom;
      @(negedge clk);
      start_edge = clk_edge + 2;
      build_row = next_build_row;
      probe_row = next_probe_row;
      for (int i = 0; i < 3; i++) push_build((round % 2 == 0) ? key : $urandom, start_edge);
      if (round % 2 != 0) build_queue[$].key = key;
      push_probe(key, start_edge + probe_offsets[round % 4]);
      wait_quiet("arbiter");
      for (int i = 0; i < 3; i++) begin
        if (build_row_edge[build_row + i] != start_edge + i)
          fail($sformatf("arbiter round %0d: build %0d accepted at edge %0d, not %0d", round, i,
                         build_row_edge[build_row + i] - start_edge, i));
      end
      if (probe_row_edge[probe_row] != start_edge + probe_offsets[round % 4])
        fail($sformatf("arbiter round %0d: probe accepted at edge %0d, not %0d", round,
                       probe_row_edge[probe_row] - start_edge, probe_offsets[round % 4]));
      note($sformatf("arbiter round %0d: builds at 0, 1, 2, probe at %0d, %0d matches", round,
                     probe_row_edge[probe_row] - start_edge,
                     probe_match_count.exists(probe_row) ? probe_match_count[probe_row] : 0));
    end

    note("arbiter: alternating builds and probes");
    for (int i = 0; i < 200; i++) begin
      key = some_known_key();
      push_build(key);
      push_probe(key);
    end
    wait_quiet("arbiter alternation");
    check_counters("after the arbiter sequences");
  endtask

  // Measure one access, in edges of clk from its first valid to its response
  task automatic measure_access(output int write_edges, output int read_edges);
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;
    longint unsigned start;
    start = clk_edge;
    axil_write(REG_CTRL, CTRL_ENABLE, 4'hF, resp, answered);
    write_edges = int'(clk_edge - start);
    start = clk_edge;
    axil_read(REG_ID, data, resp, answered);
    read_edges = int'(clk_edge - start);
    note($sformatf("an access takes %0d edges of clk to write and %0d to read", write_edges, read_edges));
  endtask

  // First access after a reset ends: a counter read and a CTRL read
  task automatic access_after_reset(bit core_was_reset);
    bit [31:0] data;
    if (core_was_reset) begin
      reg_expect(REG_BUILDS, 0, "BUILDS right after a core reset");
      reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL right after a core reset");
      reg_expect(REG_SEED, SEED_RESET, "SEED right after a core reset");
      reg_read(REG_STATUS, data);
      if (!data[1]) fail("STATUS.CLEARING is 0 during the sweep after a core reset");
    end else begin
      reg_read(REG_CTRL, data);
    end
  endtask

  // Builds and probes running while a reset is applied
  task automatic start_background_traffic(int count);
    build_gap_pct = 20;
    probe_gap_pct = 20;
    match_ready_pct = 70;
    push_mixed(count, 40);
  endtask

  // 5. Core reset alone
  task automatic run_reset_core();
    int write_edges;
    int read_edges;
    int write_errors;
    int read_errors;
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;
    bit [31:0] old_keys[$];
    bit access_open;

    start_slice();
    measure_access(write_edges, read_edges);

    note("reset_core: in mid-traffic");
    start_background_traffic(600);
    wait_edges(400);
    old_keys = known_keys;
    pulse_core_reset();
    access_after_reset(1'b1);
    wait_streams_ready();
    foreach (old_keys[i]) if (i < 100) push_probe(old_keys[i]);
    match_ready_pct = 100;
    wait_quiet("probes after a core reset");
    check_counters("after a core reset in mid-traffic");

    note("reset_core: in each cycle of a write and of a read");
    write_errors = 0;
    read_errors = 0;
    for (int offset = 0; offset <= write_edges + 4; offset++) begin
      access_open = 1'b1;
      fork
        begin
          axil_write(REG_CTRL, 32'h0, 4'hF, resp, answered);
          access_open = 1'b0;
        end
        begin
          axil_sync();
          wait_edges(offset);
          pulse_core_reset();
          if (access_open) fail($sformatf("write with a core reset at %0d: still open when the reset ended", offset));
          else access_after_reset(1'b1);
        end
      join
      if (!answered) fail($sformatf("write with a core reset at %0d: no response", offset));
      else if (resp == SLVERR) write_errors++;
      else if (resp != OKAY) fail($sformatf("write with a core reset at %0d: response %0d", offset, resp));
    end
    for (int offset = 0; offset <= read_edges + 4; offset++) begin
      access_open = 1'b1;
      fork
        begin
          axil_read(REG_ID, data, resp, answered);
          access_open = 1'b0;
        end
        begin
          axil_sync();
          wait_edges(offset);
          pulse_core_reset();
          if (access_open) fail($sformatf("read with a core reset at %0d: still open when the reset ended", offset));
          else access_after_reset(1'b1);
        end
      join
      if (!answered) fail($sformatf("read with a core reset at %0d: no response", offset));
      else if (resp == SLVERR) begin
        read_errors++;
        if (data != 0) fail($sformatf("read with a core reset at %0d: SLVERR with data %h", offset, data));
      end else if (resp != OKAY || data != ID_VALUE)
        fail($sformatf("read with a core reset at %0d: response %0d, data %h", offset, resp, data));
    end
    note($sformatf("reset_core: %0d writes and %0d reads answered with SLVERR", write_errors, read_errors));
    if (write_errors == 0) fail("no write pending at a core reset was answered with SLVERR");
    if (read_errors == 0) fail("no read pending at a core reset was answered with SLVERR");

    wait_streams_ready();
    start_background_traffic(300);
    match_ready_pct = 100;
    wait_quiet("traffic after the core resets");
    check_counters("after the core resets");
  endtask

  // 6. AXI4-Lite reset alone
  task automatic run_reset_axil();
    int write_edges;
    int read_edges;
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;
    bit [31:0] old_seed;
    bit [31:0] new_seed;
    longint unsigned accepted_before;

    start_slice();
    measure_access(write_edges, read_edges);

    note("reset_axil: in each cycle of a SEED write and of a read");
    old_seed = SEED_RESET;
    for (int offset = 0; offset <= write_edges + 4; offset++) begin
      new_seed = $urandom;
      fork
        axil_write(REG_SEED, new_seed, 4'hF, resp, answered);
        begin
          axil_sync();
          wait_edges(offset);
          pulse_axil_reset();
        end
      join
      if (answered && resp != OKAY) fail($sformatf("SEED write before an AXI4-Lite reset: response %0d", resp));
      reg_read(REG_SEED, data);
      if (data != old_seed && data != new_seed)
        fail($sformatf("SEED reads %h after an AXI4-Lite reset, neither %h nor %h", data, old_seed, new_seed));
      if (answered && data != new_seed) fail("SEED write answered OKAY but not carried out");
      old_seed = data;
    end
    model.seed = old_seed;
    for (int offset = 0; offset <= read_edges + 4; offset++) begin
      fork
        axil_read(REG_ID, data, resp, answered);
        begin
          axil_sync();
          wait_edges(offset);
          pulse_axil_reset();
        end
      join
      if (answered && (resp != OKAY || data != ID_VALUE))
        fail($sformatf("read before an AXI4-Lite reset: response %0d, data %h", resp, data));
      access_after_reset(1'b0);
    end

    note("reset_axil: in mid-traffic");
    start_background_traffic(1500);
    for (int pulse = 0; pulse < 3; pulse++) begin
      wait_edges(150);
      accepted_before = builds_accepted + probes_accepted;
      fork
        axil_read(REG_BUILDS, data, resp, answered);
        begin
          wait_edges(2 + 2 * pulse);
          pulse_axil_reset();
        end
      join
      if (builds_accepted + probes_accepted == accepted_before)
        fail("the streams stopped during an AXI4-Lite reset");
      access_after_reset(1'b0);
    end
    match_ready_pct = 100;
    wait_quiet("traffic across AXI4-Lite resets");
    reg_expect(REG_SEED, model.seed, "SEED after AXI4-Lite resets");
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after AXI4-Lite resets");
    check_counters("after the AXI4-Lite resets");
    foreach (known_keys[i]) if (i < 200) push_probe(known_keys[i]);
    wait_quiet("probes after AXI4-Lite resets");
    check_counters("after probing the table kept across AXI4-Lite resets");
  endtask

  // 7. Both resets
  task automatic run_reset_both();
    int write_edges;
    int read_edges;
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;

    start_slice();
    measure_access(write_edges, read_edges);

    note("reset_both: in each cycle of a write and of a read");
    for (int offset = 0; offset <= write_edges + 4; offset++) begin
      fork
        axil_write(REG_CTRL, 32'h0, 4'hF, resp, answered);
        begin
          axil_sync();
          wait_edges(offset);
          pulse_both_resets();
        end
      join
      access_after_reset(1'b1);
    end
    for (int offset = 0; offset <= read_edges + 4; offset++) begin
      fork
        axil_read(REG_ID, data, resp, answered);
        begin
          axil_sync();
          wait_edges(offset);
          pulse_both_resets();
        end
      join
      if (answered && resp == OKAY && data != ID_VALUE) fail($sformatf("ID read before both resets gave %h", data));
      access_after_reset(1'b1);
    end

    note("reset_both: in mid-traffic, together and overlapping in either order");
    wait_streams_ready();
    start_background_traffic(400);
    wait_edges(300);
    pulse_both_resets();
    access_after_reset(1'b1);
    wait_streams_ready();

    start_background_traffic(400);
    wait_edges(300);
    fork
      pulse_core_reset();
      begin
        wait_edges(5);
        pulse_axil_reset();
      end
    join
    access_after_reset(1'b1);
    wait_streams_ready();

    start_background_traffic(400);
    wait_edges(300);
    fork
      pulse_axil_reset();
      begin
        wait_edges(7);
        pulse_core_reset();
      end
    join
    access_after_reset(1'b1);
    wait_streams_ready();

    start_background_traffic(300);
    match_ready_pct = 100;
    wait_quiet("traffic after both resets");
    check_counters("after both resets");
  endtask

  // 8. match_ready held low until the slice stops accepting
  task automatic run_backpressure();
    int window;
    int homes_first;
    bit [31:0] dense_keys[$];

    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    // a crowded stretch of 48 buckets, so that probes run on across banks
    // The stretch stays below its 192 slots, because which entry a full run
    // of buckets drops depends on how the chains interleave.
    homes_first = $urandom_range(NUM_BUCKETS - 1);
    for (int i = 0; i < 120; i++) dense_keys.push_back(model.key_near(homes_first, 48));
    foreach (dense_keys[i]) push_build(dense_keys[i]);
    for (int i = 0; i < 30; i++) push_build(dense_keys[i]);
    wait_quiet("backpressure builds");
    check_counters("after the backpressure builds");

    note("backpressure: match_ready low until probe_ready stays low");
    match_ready_pct = 0;
    for (int i = 0; i < 700; i++) begin
      if ($urandom_range(2) == 0) push_probe(model.key_near(homes_first, 48));
      else push_probe(dense_keys[$urandom_range(dense_keys.size() - 1)]);
    end
    window = 0;
    while (ready_low_run < 300) begin
      @(negedge clk);
      if (++window > QUIET_TIMEOUT) begin
        fail("the slice never stopped accepting probes with match_ready low");
        break;
      end
    end
    note($sformatf("backpressure: %0d probes accepted, %0d queued, %0d matches waiting",
                   probes_accepted, probe_queue.size(), model.expected_total));

    match_ready_pct = 100;
    wait_quiet("backpressure release");
    check_counters("after the backpressure release");

    note("backpressure: random match_ready with builds and probes");
    match_ready_pct = 25;
    build_gap_pct = 10;
    for (int i = 0; i < 300; i++) begin
      push_probe(dense_keys[$urandom_range(dense_keys.size() - 1)]);
      if (i % 3 == 0) push_build(model.key_near(homes_first, 48));
    end
    wait_streams_sent("backpressure mix");
    match_ready_pct = 100;
    wait_quiet("backpressure mix");
    check_counters("after the backpressure mix");
  endtask

  // 9. CTRL.CLEAR in mid-build
  task automatic run_clear();
    bit [31:0] status;
    bit [31:0] old_keys[$];
    bit [31:0] new_seed;
    bit [31:0] matches_before;
    bit [31:0] counted;
    longint unsigned second_clear_edge;
    int homes_first;

    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    for (int i = 0; i < 60; i++) push_build($urandom);
    wait_streams_sent("clear, first builds");
    note("clear: probes with matches held in the output buffer");
    match_ready_pct = 0;
    for (int i = 0; i < 30; i++) push_probe(known_keys[i]);
    wait_streams_sent("clear, held probes");

    // half the builds go into one crowded stretch, for long chains
    homes_first = $urandom_range(NUM_BUCKETS - 1);
    for (int i = 0; i < 1200; i++) begin
      if (i % 2 == 0) push_build(model.key_near(homes_first, 64));
      else push_build($urandom);
    end
    while (build_queue.size() > 900) @(negedge clk);

    // Stop presenting builds before the write, so that every key the slice
    // has accepted is ordered before the clear and none arrives during it.
    note("clear: CTRL.CLEAR with chains in flight");
    build_queue.delete();
    while (build_valid) @(negedge clk);
    old_keys = known_keys;
    known_keys.delete();
    matches_before = model.match_total;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    model.clear();
    stall_count = '0;
    reg_read(REG_STATUS, status);
    if (!status[1]) fail("STATUS.CLEARING is 0 right after CTRL.CLEAR");
    if (build_ready === 1'b1 || probe_ready === 1'b1) fail("stream ready high after CTRL.CLEAR was written");
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL during a clear (CLEAR reads 0)");

    // A second CLEAR early in the sweep must not start another one. The
    // first STATUS read without BUSY comes early in the sweep, because
    // the reads follow each other every few cycles.
    wait_status_clear(STATUS_BUSY, "clear drain");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    second_clear_edge = clk_edge;
    wait_streams_ready();
    note($sformatf("clear: readys back %0d edges after the second CLEAR", clk_edge - second_clear_edge));
    if (clk_edge - second_clear_edge >= 256) fail("a CLEAR written during the sweep started another sweep");

    note("clear: held matches delivered after the clear");
    match_ready_pct = 100;
    wait_quiet("clear");

    // MATCHES was zeroed at some edge of the drain
    reg_read(REG_MATCHES, counted);
    if (counted > matches_before)
      fail($sformatf("MATCHES after a clear is %0d, expected at most %0d", counted, matches_before));
    reg_expect(REG_BUILDS, 0, "BUILDS after a clear");
    reg_expect(REG_PROBES, 0, "PROBES after a clear");
    reg_expect(REG_OCCUPANCY, 0, "OCCUPANCY after a clear");
    reg_expect(REG_DISPLACEMENTS, 0, "DISPLACEMENTS after a clear");
    reg_expect(REG_DROPPED, 0, "DROPPED after a clear");
    reg_expect(REG_STALLS, 0, "STALLS after a clear");
    model.match_total = counted;

    note("clear: probes of the cleared keys");
    foreach (old_keys[i]) if (i < 300) push_probe(old_keys[i]);
    wait_quiet("probes after a clear");
    check_counters("after probing the cleared table");

    note("clear: SEED write into the empty table");
    new_seed = $urandom;
    reg_write(REG_SEED, new_seed);
    reg_expect(REG_SEED, new_seed, "SEED after a clear");
    model.seed = new_seed;
    for (int i = 0; i < 300; i++) push_build($urandom);
    for (int i = 0; i < 300; i++) push_probe(some_known_key());
    wait_quiet("traffic with the new seed");
    check_counters("after the clear run");
  endtask

  // 10. Register errors, strobes, ordering and distance overflow
  task automatic run_errors();
    bit [1:0] resp;
    bit [1:0] read_resp;
    bit answered;
    bit read_answered;
    bit [31:0] data;
    bit [31:0] seed_value;
    bit [11:0] unmapped[6] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC, 12'h006};
    bit [11:0] read_only[9] = '{REG_ID, REG_STATUS, REG_BUILDS, REG_PROBES, REG_MATCHES, REG_DROPPED,
                                REG_DISPLACEMENTS, REG_OCCUPANCY, REG_STALLS};
    bit [31:0] overflow_keys[$];
    int home_bucket;
    longint unsigned accepted_before;
    int aw_delay;
    int w_delay;

    // every key here has one home, so no chain can overtake another
    displacements_exact = 1'b1;
    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    note("errors: reset values");
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL reset value");
    reg_expect(REG_STATUS, 0, "STATUS reset value");
    reg_expect(REG_SEED, SEED_RESET, "SEED reset value");
    check_counters("after reset");

    note("errors: write strobes");
    reg_write(REG_SEED, 32'h1122_3344);
    reg_write(REG_SEED, 32'hAABB_CCDD, OKAY, 4'b0101);
    reg_expect(REG_SEED, 32'h11BB_33DD, "SEED after a write with strobes 0101");
    reg_write(REG_SEED, 32'h5566_7788, OKAY, 4'b1000);
    reg_expect(REG_SEED, 32'h55BB_33DD, "SEED after a write with strobes 1000");
    reg_write(REG_SEED, 32'h0, OKAY, 4'b0000);
    reg_expect(REG_SEED, 32'h55BB_33DD, "SEED after a write with no strobe");
    reg_write(REG_CTRL, 32'h0, OKAY, 4'b1110);
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after a write without strobe 0");
    reg_write(REG_CTRL, CTRL_CLEAR, OKAY, 4'b1110);
    reg_read(REG_STATUS, data);
    if (data[1]) fail("CTRL.CLEAR written without strobe 0 started a clear");

    note("errors: handshake orders and held responses");
    begin
      bit [31:0] value;
      value = 32'h0BAD_F00D;
      axil_write(REG_SEED, value, 4'hF, resp, answered, 3, 0, 4);
      if (!answered || resp != OKAY) fail("SEED write with data before address failed");
      axil_write(REG_SEED, ~value, 4'hF, resp, answered, 0, 3, 2);
      if (!answered || resp != OKAY) fail("SEED write with address before data failed");
      axil_read(REG_SEED, data, read_resp, read_answered, 2, 5);
      if (!read_answered || read_resp != OKAY || data != ~value) fail("SEED read with a held response failed");
    end

    note("errors: a write and a read on the same edge");
    for (int variant = 0; variant < 3; variant++) begin
      seed_value = $urandom;
      aw_delay = (variant == 2) ? 2 : 0;
      w_delay = (variant == 1) ? 2 : 0;
      fork
        axil_write(REG_SEED, seed_value, 4'hF, resp, answered, aw_delay, w_delay);
        axil_read(REG_SEED, data, read_resp, read_answered, (variant == 0) ? 0 : 2);
      join
      if (ar_edge != ((aw_edge > w_edge) ? aw_edge : w_edge))
        fail($sformatf("same-edge variant %0d: read accepted at %0d, write completed at %0d", variant, ar_edge,
                       (aw_edge > w_edge) ? aw_edge : w_edge));
      if (!answered || resp != OKAY) fail("SEED write beside a read failed");
      if (!read_answered || read_resp != OKAY || data != seed_value)
        fail($sformatf("SEED read on the edge of a write returned %h, expected the new %h", data, seed_value));
    end
    fork
      axil_write(REG_CTRL, 32'h0, 4'hF, resp, answered);
      axil_read(REG_CTRL, data, read_resp, read_answered);
    join
    if (data != 0) fail($sformatf("CTRL read on the edge of a write returned %h, expected 0", data));
    reg_write(REG_CTRL, CTRL_ENABLE);
    model.seed = seed_value;

    note("errors: CTRL.ENABLE off holds the streams");
    reg_write(REG_CTRL, 32'h0, OKAY, 4'b0001);
    reg_expect(REG_CTRL, 32'h0, "CTRL after ENABLE off");
    expect_enable = 1'b0;
    accepted_before = builds_accepted + probes_accepted;
    for (int i = 0; i < 8; i++) push_build($urandom);
    for (int i = 0; i < 8; i++) push_probe($urandom);
    repeat (60) begin
      @(negedge clk);
      if (build_ready === 1'b1 || probe_ready === 1'b1) fail("a stream ready is high while CTRL.ENABLE is 0");
    end
    if (builds_accepted + probes_accepted != accepted_before) fail("keys accepted while CTRL.ENABLE is 0");
    reg_write(REG_CTRL, CTRL_ENABLE);
    expect_enable = 1'b1;
    wait_quiet("keys held by ENABLE");
    check_counters("after ENABLE off and on");

    note("errors: read-only registers and unmapped addresses");
    reg_read(REG_SEED, seed_value);
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, OKAY);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    check_counters("after writes to read-only registers");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      reg_read(unmapped[i], data, SLVERR);
      if (data != 0) fail($sformatf("read of unmapped %h returned %h", unmapped[i], data));
    end
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after unmapped writes");
    reg_expect(REG_SEED, seed_value, "SEED after unmapped writes");

    note("errors: SEED write while busy and while not empty");
    accepted_before = builds_accepted;
    for (int i = 0; i < 400; i++) push_build($urandom);
    while (builds_accepted < accepted_before + 100) @(negedge clk);
    reg_write(REG_SEED, 32'h1234_5678, SLVERR);
    reg_expect(REG_SEED, model.seed, "SEED after a write while busy");
    wait_quiet("errors builds");
    reg_write(REG_SEED, 32'h1234_5678, SLVERR);
    reg_expect(REG_SEED, model.seed, "SEED after a write while not empty");

    note("errors: distance overflow");
    home_bucket = $urandom_range(NUM_BUCKETS - 1);
    for (int i = 0; i < 8; i++) push_build(model.key_near((home_bucket + 2) % NUM_BUCKETS, 1));
    for (int i = 0; i < 72; i++) begin
      overflow_keys.push_back(model.key_near(home_bucket, 1));
      push_build(overflow_keys[$]);
    end
    push_build(overflow_keys[0]);
    wait_quiet("overflow builds");
    note($sformatf("overflow: %0d entries dropped in the model", model.dropped));
    if (model.dropped == 0) fail("the overflow keys dropped nothing in the model");
    check_counters("after the overflow builds");
    foreach (overflow_keys[i]) push_probe(overflow_keys[i]);
    wait_quiet("overflow probes");
    check_counters("after the overflow probes");

    note("errors: CTRL.CLEAR clears STATUS.OVERFLOW and the counters");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    model.clear();
    wait_status_clear(STATUS_CLEARING, "clear after overflow");
    stall_count = '0;
    reg_expect(REG_STATUS, 0, "STATUS after a clear");
    check_counters("after the clear");
  endtask

  // ------------------------------------------------------------------
  // Directed cases of the protocol models

  // Draw a key with the given home that no earlier call returned
  function automatic bit [31:0] fresh_key(int home_bucket, ref bit [31:0] taken[$]);
    bit [31:0] key;
    bit seen;
    forever begin
      key = model.key_near((home_bucket + NUM_BUCKETS) % NUM_BUCKETS, 1);
      seen = 1'b0;
      foreach (taken[i]) if (taken[i] == key) seen = 1'b1;
      if (!seen) begin
        taken.push_back(key);
        return key;
      end
    end
  endfunction

  // Empty the table between cases, with the streams idle
  task automatic clear_table(string what);
    wait_quiet(what);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    model.clear();
    wait_status_clear(STATUS_CLEARING, {what, ", clear"});
    stall_count = '0;
    known_keys.delete();
    wait_streams_ready();
  endtask

  // Give the first edge that keys queued now can be scheduled for
  task automatic next_start(output longint unsigned start);
    @(negedge clk);
    start = clk_edge + 2;
  endtask

  task automatic expect_build_edge(bit [26:0] row, longint unsigned edge_expected, string what);
    if (!build_row_edge.exists(row)) fail($sformatf("%s: build row %0d never accepted", what, row));
    else if (build_row_edge[row] != edge_expected)
      fail($sformatf("%s: build row %0d accepted at edge %0d, expected %0d", what, row, build_row_edge[row], edge_expected));
  endtask

  task automatic expect_probe_edge(bit [26:0] row, longint unsigned edge_expected, string what);
    if (!probe_row_edge.exists(row)) fail($sformatf("%s: probe row %0d never accepted", what, row));
    else if (probe_row_edge[row] != edge_expected)
      fail($sformatf("%s: probe row %0d accepted at edge %0d, expected %0d", what, row, probe_row_edge[row], edge_expected));
  endtask

  // Call once every match has been taken
  task automatic expect_probe_matches(bit [26:0] row, int expected, string what);
    int seen;
    seen = probe_match_count.exists(row) ? probe_match_count[row] : 0;
    if (seen != expected)
      fail($sformatf("%s: probe row %0d returned %0d matches, expected %0d", what, row, seen, expected));
  endtask

  task automatic expect_table(int occupancy, string what);
    bit [31:0] status;
    reg_expect(REG_OCCUPANCY, occupancy, {"OCCUPANCY ", what});
    reg_expect(REG_DROPPED, 0, {"DROPPED ", what});
    reg_read(REG_STATUS, status);
    if (status[2]) fail($sformatf("STATUS.OVERFLOW set %s", what));
  endtask

  // Case write_buffer_pressure
  task automatic case_write_buffer_pressure();
    bit [31:0] keys[$];
    bit [26:0] first_row;
    int home_first;
    longint unsigned gap;

    note("cases: write_buffer_pressure");
    // Every new chain starts at one home and trails the one before it
    // along the same buckets, so none can overtake and the count is exact.
    displacements_exact = 1'b1;
    home_first = $urandom_range(NUM_BUCKETS - 1);

    // fill buckets g to g + 7 at distance 0
    for (int bucket = 0; bucket < 8; bucket++) begin
      for (int n = 0; n < 4; n++) push_build(fresh_key(home_first + bucket, keys));
    end
    wait_quiet("write_buffer_pressure fill");

    // send eight keys of home g with build_valid held high
    build_edges.delete();
    record_builds = 1'b1;
    for (int n = 0; n < 8; n++) push_build(fresh_key(home_first, keys));
    wait_streams_sent("write_buffer_pressure chains");
    record_builds = 1'b0;
    if (build_edges.size() != 8) begin
      fail($sformatf("write_buffer_pressure: %0d chain builds recorded, expected 8", build_edges.size()));
    end else begin
      for (int n = 1; n < 8; n++) begin
        gap = build_edges[n] - build_edges[n - 1];
        if (gap > 2) fail($sformatf("write_buffer_pressure: build %0d accepted %0d edges after the one before", n, gap));
      end
      note($sformatf("write_buffer_pressure: eight builds accepted over %0d edges", build_edges[7] - build_edges[0]));
    end
    wait_quiet("write_buffer_pressure chains");

    // probe every key once
    first_row = next_probe_row;
    foreach (keys[i]) push_probe(keys[i]);
    wait_quiet("write_buffer_pressure probes");
    foreach (keys[i]) expect_probe_matches(first_row + 27'(i), 1, "write_buffer_pressure");
    expect_table(40, "after write_buffer_pressure");
    check_counters("after write_buffer_pressure");
  endtask

  // Case same_bucket_inserts
  task automatic case_same_bucket_inserts();
    bit [31:0] keys[$];
    bit [31:0] residents[$];
    bit [31:0] key_a;
    bit [31:0] key_b;
    bit [26:0] row_a;
    bit [26:0] probe_row;
    int offsets[6] = '{2, 1, 3, 4, 5, 6};
    int home_first;
    longint unsigned start;
    bit [31:0] counted;
    string what;

    note("cases: same_bucket_inserts");
    // B can reach bucket g before or after A, so DISPLACEMENTS is 0 or 1
    displacements_exact = 1'b0;
    home_first = $urandom_range(NUM_BUCKETS - 1);
    for (int n = 0; n < 4; n++) residents.push_back(fresh_key(home_first - 1, keys));
    for (int n = 0; n < 3; n++) residents.push_back(fresh_key(home_first, keys));
    key_a = fresh_key(home_first - 1, keys);
    key_b = fresh_key(home_first, keys);

    foreach (offsets[run]) begin
      what = $sformatf("same_bucket_inserts, B at %0d", offsets[run]);
      if (run > 0) clear_table(what);

      // bucket g - 1 full, bucket g with one empty slot
      foreach (residents[i]) push_build(residents[i]);
      wait_quiet({what, ", fill"});

      // A, then B after the offset
      next_start(start);
      row_a = next_build_row;
      push_build(key_a, start);
      push_build(key_b, start + offsets[run]);
      wait_quiet({what, ", builds"});
      expect_build_edge(row_a, start, {what, ", A"});
      expect_build_edge(row_a + 1, start + offsets[run], {what, ", B"});

      // probe A and B
      probe_row = next_probe_row;
      push_probe(key_a);
      push_probe(key_b);
      wait_quiet({what, ", probes"});
      expect_probe_matches(probe_row, 1, {what, ", probe of A"});
      expect_probe_matches(probe_row + 1, 1, {what, ", probe of B"});
      reg_read(REG_DISPLACEMENTS, counted);
      note($sformatf("%s: DISPLACEMENTS %0d, model %0d", what, counted, model.displacements));
      expect_table(9, {"after ", what});
      check_counters({"after ", what});
    end
  endtask

  // Case probe_ring_lock
  task automatic case_probe_ring_lock();
    bit [31:0] keys[$];
    bit [26:0] first_row;
    int home_first;
    int carried;
    longint unsigned start;
    longint unsigned drain_start;
    longint unsigned accepted_before;
    bit [31:0] status;

    note("cases: probe_ring_lock");
    displacements_exact = 1'b1;
    home_first = $urandom_range(NUM_BUCKETS - 1);

    // buckets g to g + 15 full, then one chain from g to g + 16
    for (int bucket = 0; bucket < 16; bucket++) begin
      for (int n = 0; n < 4; n++) push_build(fresh_key(home_first + bucket, keys));
    end
    wait_quiet("probe_ring_lock fill");
    push_build(fresh_key(home_first, keys));
    wait_quiet("probe_ring_lock chain");

    // Check the stimulus in the model: one entry at distance 1 in each bucket g + 1 to g + 16
    for (int bucket = 1; bucket <= 16; bucket++) begin
      carried = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.slots[((home_first + bucket) % NUM_BUCKETS) * SLOTS + slot].valid
            && model.slots[((home_first + bucket) % NUM_BUCKETS) * SLOTS + slot].distance == 1) carried++;
      end
      if (carried != 1) fail($sformatf("probe_ring_lock: bucket g + %0d holds %0d entries at distance 1 in the model", bucket, carried));
    end

    // 256 probes with match_ready low for 2,000 cycles
    match_ready_pct = 0;
    next_start(start);
    accepted_before = probes_accepted;
    first_row = next_probe_row;
    for (int n = 0; n < 256; n++) push_probe(keys[n % keys.size()], start);
    while (clk_edge < start + 2000) @(negedge clk);
    note($sformatf("probe_ring_lock: %0d of 256 probes accepted, probe_ready low for the last %0d edges",
                   probes_accepted - accepted_before, ready_low_run));

    // Check that the full match path holds probes inside the slice, since
    // otherwise the continuation entries were never under pressure.
    reg_read(REG_STATUS, status);
    if (!status[0]) fail("probe_ring_lock: BUSY is 0 with match_ready low, so no probe was held");

    // release match_ready and time the drain
    match_ready_pct = 100;
    drain_start = clk_edge;
    while (probe_queue.size() > 0 || probe_valid) begin
      @(negedge clk);
      if (clk_edge > drain_start + 5000) break;
    end
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0] && clk_edge <= drain_start + 5000);
    if (status[0] || probe_queue.size() > 0)
      fail($sformatf("probe_ring_lock: still busy with %0d probes unsent 5000 edges after match_ready rose", probe_queue.size()));
    else
      note($sformatf("probe_ring_lock: BUSY fell within %0d edges of the release", clk_edge - drain_start));

    wait_quiet("probe_ring_lock");
    for (int n = 0; n < 256; n++) expect_probe_matches(first_row + 27'(n), 1, "probe_ring_lock");
    expect_table(65, "after probe_ring_lock");
    check_counters("after probe_ring_lock");
  endtask

  // Case probe_behind_blocked_build
  task automatic case_probe_behind_blocked_build();
    bit [31:0] key;
    bit [31:0] other_key;
    bit [26:0] build_row;
    bit [26:0] probe_row;
    longint unsigned start;

    note("cases: probe_behind_blocked_build, probe in flight");
    displacements_exact = 1'b1;
    key = $urandom;
    do other_key = $urandom; while (other_key == key);

    // P1 alone, then B1 and P2 on the next edge
    next_start(start);
    build_row = next_build_row;
    probe_row = next_probe_row;
    push_probe(other_key, start);
    push_build(key, start + 1);
    push_probe(key, start + 1);
    wait_quiet("probe_behind_blocked_build, probe in flight");
    expect_probe_edge(probe_row, start, "P1");
    expect_build_edge(build_row, start + 1, "B1");
    expect_probe_edge(probe_row + 1, start + 1, "P2");
    expect_probe_matches(probe_row, 0, "P1");
    expect_probe_matches(probe_row + 1, break_cases ? 0 : 1, "P2");

    // B2 to B4 back to back, P3 from the cycle after B4
    note("cases: probe_behind_blocked_build, barred build");
    next_start(start);
    build_row = next_build_row;
    probe_row = next_probe_row;
    for (int n = 0; n < 3; n++) push_build(key, start + n);
    push_probe(key, start + 3);
    wait_quiet("probe_behind_blocked_build, barred build");
    for (int n = 0; n < 3; n++) expect_build_edge(build_row + 27'(n), start + n, $sformatf("B%0d", n + 2));
    expect_probe_edge(probe_row, start + 3, "P3");
    expect_probe_matches(probe_row, 4, "P3");
    expect_table(4, "after probe_behind_blocked_build");
    check_counters("after probe_behind_blocked_build");
  endtask

  // Case overlapping_chains_counters
  task automatic case_overlapping_chains_counters();
    bit [31:0] keys[$];
    bit [31:0] distinct[$];
    int copies[bit [31:0]];
    bit [31:0] status;
    bit [31:0] counted;
    bit [31:0] spaced_displacements;
    bit [31:0] model_displacements;
    bit [26:0] first_row;
    longint unsigned start;

    note($sformatf("cases: overlapping_chains_counters, %0d keys", FILL_KEYS));
    for (int n = 0; n < FILL_KEYS; n++) begin
      if (n > 0 && $urandom_range(7) == 0) keys.push_back(keys[$urandom_range(n - 1)]);
      else keys.push_back($urandom);
      if (copies.exists(keys[$])) copies[keys[$]]++;
      else begin
        copies[keys[$]] = 1;
        distinct.push_back(keys[$]);
      end
    end
    note($sformatf("overlapping_chains_counters: %0d distinct keys", distinct.size()));

    // Spaced run. Start each STATUS read a few edges after the acceptance,
    // so that one read usually finds the chain finished.
    displacements_exact = 1'b1;
    start = clk_edge;
    foreach (keys[n]) begin
      push_build(keys[n]);
      while (build_queue.size() > 0 || build_valid) @(negedge clk);
      wait_edges(4);
      do reg_read(REG_STATUS, status); while (status[0] && clk_edge < start + 40 * FILL_KEYS);
      if (status[0]) begin
        fail("overlapping_chains_counters: BUSY never fell in the spaced run");
        break;
      end
      if ((n + 1) % 1000 == 0) note($sformatf("overlapping_chains_counters: %0d spaced builds", n + 1));
    end
    note($sformatf("overlapping_chains_counters: spaced run took %0d edges, model dropped %0d",
                   clk_edge - start, model.dropped));
    check_counters("after the spaced builds");
    reg_read(REG_DISPLACEMENTS, spaced_displacements);
    model_displacements = model.displacements;
    if (model.dropped == 0) expect_table(FILL_KEYS, "after the spaced builds");
    first_row = next_probe_row;
    foreach (distinct[i]) push_probe(distinct[i]);
    wait_quiet("overlapping_chains_counters, spaced probes");
    foreach (distinct[i]) expect_probe_matches(first_row + 27'(i), copies[distinct[i]], "spaced run");
    check_counters("after the spaced probes");

    // Back-to-back run, DISPLACEMENTS within the bench's usual slack
    clear_table("overlapping_chains_counters");
    displacements_exact = 1'b0;
    start = clk_edge;
    foreach (keys[n]) push_build(keys[n]);
    wait_quiet("overlapping_chains_counters, back-to-back builds");
    reg_read(REG_DISPLACEMENTS, counted);
    note($sformatf("overlapping_chains_counters: DISPLACEMENTS %0d spaced, %0d back to back, model %0d",
                   spaced_displacements, counted, model_displacements));
    check_counters("after the back-to-back builds");
    if (model.dropped == 0) expect_table(FILL_KEYS, "after the back-to-back builds");
    first_row = next_probe_row;
    foreach (distinct[i]) push_probe(distinct[i]);
    wait_quiet("overlapping_chains_counters, back-to-back probes");
    foreach (distinct[i]) expect_probe_matches(first_row + 27'(i), copies[distinct[i]], "back-to-back run");
    check_counters("after the back-to-back probes");
  endtask

  // Case probe_after_chain_end
  task automatic case_probe_after_chain_end();
    bit [31:0] keys[$];
    bit [31:0] residents[$];
    bit [31:0] key_a;
    bit [31:0] moved_key;
    bit [31:0] probe_key;
    bit [26:0] row_a;
    bit [26:0] probe_row;
    int home_first;
    int end_bucket;
    int same_edge;
    longint unsigned start;
    string probed;
    string timing;
    string what;

    note("cases: probe_after_chain_end");
    displacements_exact = 1'b1;
    home_first = $urandom_range(NUM_BUCKETS - 1);
    end_bucket = (home_first + 6) % NUM_BUCKETS;
    for (int bucket = 0; bucket < 6; bucket++) begin
      for (int n = 0; n < 4; n++) residents.push_back(fresh_key(home_first + bucket, keys));
    end
    key_a = fresh_key(home_first, keys);
    moved_key = '0;

    // probe of A on the next edge and on the same edge, then of the moved resident
    for (int run = 0; run < 4; run++) begin
      same_edge = run % 2;
      probe_key = (run < 2) ? key_a : moved_key;
      probed = (run < 2) ? "A" : "the moved resident";
      timing = same_edge ? "the same" : "the next";
      what = $sformatf("probe_after_chain_end, %s on %s edge", probed, timing);
      if (run > 0) clear_table(what);

      foreach (residents[i]) push_build(residents[i]);
      wait_quiet({what, ", fill"});

      next_start(start);
      row_a = next_build_row;
      probe_row = next_probe_row;
      push_build(key_a, start);
      push_probe(probe_key, start + 1 - same_edge);
      wait_quiet(what);
      expect_build_edge(row_a, start, {what, ", A"});
      expect_probe_edge(probe_row, start + 1 - same_edge, {what, ", P"});
      expect_probe_matches(probe_row, 1, what);

      // take the resident that the chain left in g + 6 from the model
      if (run == 0) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (model.slots[end_bucket * SLOTS + slot].valid) begin
            if (slot != 0 || model.slots[end_bucket * SLOTS + slot].distance != 1)
              fail("probe_after_chain_end: the chain did not end in bucket g + 6 in the model");
            moved_key = model.slots[end_bucket * SLOTS + slot].key;
          end
        end
        note($sformatf("probe_after_chain_end: resident %h moved into bucket g + 6", moved_key));
      end
      expect_table(25, {"after ", what});
      check_counters({"after ", what});
    end
  endtask

  // 11. The six directed cases in sequence
  task automatic run_cases();
    longint unsigned start;
    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;

    start = clk_edge;
    case_write_buffer_pressure();
    clear_table("write_buffer_pressure");
    case_same_bucket_inserts();
    clear_table("same_bucket_inserts");
    case_probe_ring_lock();
    clear_table("probe_ring_lock");
    case_probe_behind_blocked_build();
    clear_table("probe_behind_blocked_build");
    case_overlapping_chains_counters();
    clear_table("overlapping_chains_counters");
    case_probe_after_chain_end();
    note($sformatf("cases: six cases in %0d edges", clk_edge - start));
  endtask

  // ------------------------------------------------------------------
  // 12. Long probes at the probe cap, and keys one bit apart in one home

  // x^-1 modulo x^32 + x^7 + x^3 + x^2 + 1
  localparam bit [31:0] X_INVERSE = 32'h8000_0046;

  // Give a seed that hashes key bit bit_index below the home bits, so that
  // keys differing only in that bit share their home. It is the product of
  // x^-bit_index and a random value under 2^22.
  function automatic bit [31:0] seed_pairing_bit(int bit_index);
    bit [31:0] power;
    power = 32'h1;
    for (int i = 0; i < bit_index; i++) power = model.gf_mul(power, X_INVERSE);
    return model.gf_mul({10'b0, 22'($urandom)} | 32'h1, power);
  endfunction

  // Fill 16 buckets from one home and send probes that run through all of them
  task automatic long_probes_at_cap();
    bit [31:0] keys[$];
    bit [31:0] built[$];
    bit [31:0] absent[$];
    int home_first;
    int window;

    home_first = $urandom_range(NUM_BUCKETS - 1);
    note($sformatf("probes: 64 keys homed at bucket %0d fill it and the 15 after it", home_first));
    for (int n = 0; n < 64; n++) push_build(fresh_key(home_first, keys));
    built = keys;
    wait_quiet("long probes, fill");
    expect_table(64, "after the long-probe fill");

    // Draw absent keys homed on four neighbouring buckets, one in each bank.
    // Each of their probes finds every bucket full and runs 14 to 16 buckets.
    for (int n = 0; n < 64; n++) absent.push_back(fresh_key(home_first + n % NUM_BANKS, keys));

    note("probes: 800 long probes from every bank with match_ready high");
    match_ready_pct = 100;
    for (int n = 0; n < 800; n++) begin
      if (n % 5 == 4) push_probe(built[$urandom_range(built.size() - 1)]);
      else push_probe(absent[n % absent.size()]);
    end
    wait_quiet("long probes");
    check_counters("after the long probes");

    note("probes: long probes with match_ready low until probe_ready stays low");
    match_ready_pct = 0;
    for (int n = 0; n < 1200; n++) begin
      if (n % 2 == 0) push_probe(built[$urandom_range(built.size() - 1)]);
      else push_probe(absent[$urandom_range(absent.size() - 1)]);
    end
    window = 0;
    while (ready_low_run < 200) begin
      @(negedge clk);
      if (++window > QUIET_TIMEOUT) begin
        fail("long probes: the slice never stopped accepting probes with match_ready low");
        break;
      end
    end
    note($sformatf("probes: %0d probes queued and %0d matches waiting at the release", probe_queue.size(),
                   model.expected_total));
    match_ready_pct = 100;
    wait_quiet("long probes after the release");
    check_counters("after the long probes with backpressure");
  endtask

  // Build and probe both keys of a pair in every bank, for every key bit
  task automatic near_key_pairs();
    bit [31:0] seed;
    bit [31:0] low_keys[NUM_BANKS];
    bit [31:0] high_keys[NUM_BANKS];

    note("probes: pairs of keys one bit apart with one home, in every bank");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      clear_table($sformatf("pairs on key bit %0d", bit_index));
      seed = seed_pairing_bit(bit_index);
      reg_write(REG_SEED, seed);
      model.seed = seed;

      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        do begin
          low_keys[bank] = $urandom & ~(32'h1 << bit_index);
        end while (model.bank_of(model.home(low_keys[bank])) != bank);
        high_keys[bank] = low_keys[bank] | (32'h1 << bit_index);
        if (model.home(high_keys[bank]) != model.home(low_keys[bank]))
          fail($sformatf("bench: keys %h and %h have different homes under seed %h", low_keys[bank],
                         high_keys[bank], seed));
      end

      // Probe each key of a pair with one key built, then with both
      foreach (low_keys[bank]) push_build(low_keys[bank]);
      foreach (low_keys[bank]) begin
        push_probe(high_keys[bank]);
        push_probe(low_keys[bank]);
      end
      foreach (high_keys[bank]) push_build(high_keys[bank]);
      foreach (low_keys[bank]) begin
        push_probe(low_keys[bank]);
        push_probe(high_keys[bank]);
      end
      wait_quiet($sformatf("pairs on key bit %0d", bit_index));
      check_counters($sformatf("after the pairs on key bit %0d", bit_index));
    end
  endtask

  task automatic run_probes();
    start_slice();
    build_gap_pct = 0;
    probe_gap_pct = 0;
    match_ready_pct = 100;
    long_probes_at_cap();
    near_key_pairs();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    int break_model;
    model = new(NUM_BANKS);
    break_model = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("break_model=%d", break_model) && break_model != 0) begin
      model.break_bit = 31;
      $display("the reference model inverts hash bit 31 of odd keys, so this run must fail");
    end
    if ($value$plusargs("break_cases=%d", break_model) && break_model != 0) begin
      break_cases = 1'b1;
      $display("the cases run expects no match for P2 of probe_behind_blocked_build, so this run must fail");
    end
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    case (test_name)
      "workload":     run_workload();
      "traffic":      run_traffic();
      "latency":      run_latency();
      "arbiter":      run_arbiter();
      "reset_core":   run_reset_core();
      "reset_axil":   run_reset_axil();
      "reset_both":   run_reset_both();
      "backpressure": run_backpressure();
      "clear":        run_clear();
      "errors":       run_errors();
      "cases":        run_cases();
      "probes":       run_probes();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    wait_edges(10);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  end

endmodule
