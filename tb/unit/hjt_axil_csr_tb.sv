// Register units testbench

`timescale 1ns / 1ps

module hjt_axil_csr_tb;

  parameter int NUM_BANKS = 4;

  localparam logic [31:0] ID_VALUE = {24'h484A01, 8'(NUM_BANKS)};
  localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED = 12'h00C;
  localparam logic [11:0] ADDR_BUILDS = 12'h010;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h024;
  localparam logic [11:0] ADDR_STALLS = 12'h028;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int          TIMEOUT = 2000;
  localparam int          OCCUPANCY_INDEX = 5;

  // Reset lengths, in cycles of their own clock
  localparam int CORE_RESET_STATED = 16;
  localparam int AXIL_RESET_STATED = 8;

  localparam int KIND_CORE = 0;
  localparam int KIND_AXIL = 1;
  localparam int KIND_BOTH = 2;

  typedef struct packed {
    logic [31:0] cycle;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } access_record_t;

  logic                 clk = 1'b0;
  logic                 axil_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 axil_rst_n = 1'b0;
  logic                 axil_reset;
  logic                 core_reset;
  logic                 s_axil_awvalid = 1'b0;
  logic                 s_axil_awready;
  logic [11:0]          s_axil_awaddr = '0;
  logic [2:0]           s_axil_awprot = '0;
  logic                 s_axil_wvalid = 1'b0;
  logic                 s_axil_wready;
  logic [31:0]          s_axil_wdata = '0;
  logic [3:0]           s_axil_wstrb = '0;
  logic                 s_axil_bvalid;
  logic                 s_axil_bready;
  logic [1:0]           s_axil_bresp;
  logic                 s_axil_arvalid = 1'b0;
  logic                 s_axil_arready;
  logic [11:0]          s_axil_araddr = '0;
  logic [2:0]           s_axil_arprot = '0;
  logic                 s_axil_rvalid;
  logic                 s_axil_rready;
  logic [31:0]          s_axil_rdata;
  logic [1:0]           s_axil_rresp;
  logic                 req_toggle;
  logic                 req_write;
  logic [11:0]          req_addr;
  logic [31:0]          req_wdata;
  logic [3:0]           req_wstrb;
  logic                 ack_toggle;
  logic [31:0]          ack_rdata;
  logic                 ack_error;
  logic [31:0]          seed;
  logic                 accept_enable;
  logic                 clearing;
  logic                 sweep_active;
  logic [7:0]           sweep_addr;
  logic                 slice_idle;
  logic                 build_accepted;
  logic                 probe_accepted;
  logic [1:0]           matches_written = '0;
  logic [NUM_BANKS-1:0] bank_stored = '0;
  logic [NUM_BANKS-1:0] bank_displaced = '0;
  logic [NUM_BANKS-1:0] bank_dropped = '0;
  logic                 build_valid = 1'b0;
  logic                 build_ready;
  logic                 probe_valid = 1'b0;
  logic                 probe_ready;

  // Test controls
  int          failures = 0;
  int          checks = 0;
  logic        break_reset_value = 1'b0;
  int          core_reset_derived = 4;
  int          axil_reset_derived = 2;
  logic        model_on = 1'b0;
  logic        check_responses = 1'b1;
  logic        events_on = 1'b0;
  logic        traffic_on = 1'b0;
  logic        idle_forced = 1'b1;
  logic        idle_value = 1'b1;
  logic        ready_random = 1'b0;
  logic        bready_enable = 1'b1;
  logic        rready_enable = 1'b1;
  logic        bready_hold = 1'b0;
  logic [NUM_BANKS-1:0] stored_extra = '0;

  // Monitor records
  int             clk_cycle = 0;
  int             port_resets = 0;
  int             b_count = 0;
  int             r_count = 0;
  int             last_aw_cycle = 0;
  int             last_w_cycle = 0;
  int             last_ar_cycle = 0;
  logic [1:0]     last_bresp = '0;
  logic [1:0]     last_rresp = '0;
  logic [31:0]    last_rdata = '0;
  int             last_core_reset_cycle = 0;
  int             last_copy_cycle = 0;
  int             sweeps_done = 0;
  int             last_clear_cycle = 0;
  int             first_sweep_cycle = 0;
  access_record_t access_log[$];
  logic [1:0]     write_expect[$];
  logic [33:0]    read_expect[$];

  // Reference model of the core-side registers
  logic        model_enable = 1'b1;
  logic [31:0] model_seed = SEED_RESET;
  logic [31:0] model_count [7];
  logic        model_overflow = 1'b0;

  // Stand-in slice
  logic stand_in_ready = 1'b0;
  logic probe_open = 1'b1;
  int   busy_left = 0;

  hjt_axil_regs u_regs (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .axil_reset     (axil_reset),
    .core_reset     (core_reset),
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
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  hjt_csr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .core_reset      (core_reset),
    .axil_reset      (axil_reset),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .seed            (seed),
    .accept_enable   (accept_enable),
    .clearing        (clearing),
    .sweep_active    (sweep_active),
    .sweep_addr      (sweep_addr),
    .slice_idle      (slice_idle),
    .build_accepted  (build_accepted),
    .probe_accepted  (probe_accepted),
    .matches_written (matches_written),
    .bank_stored     (bank_stored),
    .bank_displaced  (bank_displaced),
    .bank_dropped    (bank_dropped),
    .build_valid     (build_valid),
    .build_ready     (build_ready),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready)
  );

  // Clocks at 10 ns and 20 ns, rising edges aligned
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axil_clk = 1'b1;
      #10;
      axil_clk = 1'b0;
      #10;
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL watchdog expired at cycle %0d", clk_cycle);
    $display("UNIT FAIL");
    $finish;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL [cycle %0d] %s", clk_cycle, message);
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Step to 1 ns after the next edge
  task automatic clk_step();
    @(posedge clk);
    #1;
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #1;
  endtask

  task automatic align_axil();
    while (!axil_clk) begin
      clk_step();
    end
  endtask

  // Master responses, held off only by the random policy and the master's own reset
  assign s_axil_bready = axil_rst_n & bready_enable & ~bready_hold;
  assign s_axil_rready = axil_rst_n & rready_enable;

  always @(posedge axil_clk) begin
    if (ready_random) begin
      bready_enable <= $urandom_range(0, 3) != 0;
      rready_enable <= $urandom_range(0, 3) != 0;
    end else begin
      bready_enable <= 1'b1;
      rready_enable <= 1'b1;
    end
  end

  // Stand-in streams: in_ready one edge behind accept_enable
  assign build_ready = stand_in_ready;
  assign probe_ready = stand_in_ready & probe_open;
  assign build_accepted = build_valid & build_ready;
  assign probe_accepted = probe_valid & probe_ready;
  assign slice_idle = idle_forced ? idle_value : (busy_left == 0);

  always @(posedge clk) begin
    int left;
    stand_in_ready <= accept_enable;
    left = (busy_left > 0) ? busy_left - 1 : 0;
    if (build_accepted || probe_accepted) begin
      left = $urandom_range(1, 24);
      if (busy_left > left) begin
        left = busy_left - 1;
      end
    end
    if (core_reset) begin
      left = 0;
    end
    busy_left <= left;
  end

  // Random events and stream traffic
  always @(posedge clk) begin
    if (events_on && (idle_forced || busy_left != 0)) begin
      matches_written <= 2'($urandom_range(0, 2));
      bank_stored <= NUM_BANKS'($urandom);
      bank_displaced <= NUM_BANKS'($urandom);
      bank_dropped <= ($urandom_range(0, 7) == 0) ? NUM_BANKS'($urandom) : '0;
    end else begin
      matches_written <= '0;
      bank_stored <= stored_extra;
      bank_displaced <= '0;
      bank_dropped <= '0;
    end
    if (traffic_on) begin
      build_valid <= 1'($urandom);
      probe_valid <= 1'($urandom);
      probe_open <= 1'($urandom);
    end else begin
      build_valid <= 1'b0;
      probe_valid <= 1'b0;
      probe_open <= 1'b1;
    end
  end

  // Handshake monitor and response check
  always @(posedge axil_clk) begin
    logic [33:0] expected_read;
    if (!axil_rst_n) begin
      port_resets++;
    end
    if (model_on) begin
      if (s_axil_awvalid && s_axil_awready) begin
        last_aw_cycle = clk_cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        last_w_cycle = clk_cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        last_ar_cycle = clk_cycle;
      end
      if (u_regs.core_reset_copy) begin
        last_copy_cycle = clk_cycle;
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          fail("a ready is high while the slave sees the core in reset");
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_count++;
        last_bresp = s_axil_bresp;
        if (check_responses) begin
          checks++;
          if (write_expect.size() == 0) begin
            fail("write response without a core access");
          end else if (write_expect.pop_front() != s_axil_bresp) begin
            fail($sformatf("bresp %0d differs from the model", s_axil_bresp));
          end
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_count++;
        last_rresp = s_axil_rresp;
        last_rdata = s_axil_rdata;
        if (check_responses) begin
          checks++;
          if (read_expect.size() == 0) begin
            fail("read response without a core access");
          end else begin
            expected_read = read_expect.pop_front();
            if (expected_read != {s_axil_rresp, s_axil_rdata}) begin
              fail($sformatf("read of 0x%03x gave %0d/0x%08x, model %0d/0x%08x", u_regs.ar_addr,
                             s_axil_rresp, s_axil_rdata, expected_read[33:32], expected_read[31:0]));
            end
          end
        end
      end
    end
  end

  // No response from the first edge of an AXI4-Lite reset until a new access is accepted
  always @(posedge axil_clk) begin
    logic b_quiet;
    logic r_quiet;
    if (!model_on) begin
      b_quiet = 1'b0;
      r_quiet = 1'b0;
    end else begin
      if (b_quiet && s_axil_bvalid) begin
        fail("bvalid after an AXI4-Lite reset with no new write");
      end
      if (r_quiet && s_axil_rvalid) begin
        fail("rvalid after an AXI4-Lite reset with no new read");
      end
      if (!axil_rst_n) begin
        b_quiet = 1'b1;
        r_quiet = 1'b1;
      end else begin
        if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
          b_quiet = 1'b0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          r_quiet = 1'b0;
        end
      end
    end
  end

  // Both toggles at zero when either side leaves reset
  always @(posedge clk) begin
    logic prior_core_reset;
    if (model_on && prior_core_reset && !core_reset && (req_toggle || ack_toggle)) begin
      fail($sformatf("toggles %0d/%0d as the core leaves reset", req_toggle, ack_toggle));
    end

    // Check the gated counters took the reset, before the sweep zeroes them again
    if (model_on && prior_core_reset && !core_reset && (u_csr.count != '0 || u_csr.overflow)) begin
      fail("counters not zero as the core leaves reset");
    end
    prior_core_reset = core_reset;
  end

  always @(posedge axil_clk) begin
    logic prior_axil_reset;
    if (model_on && prior_axil_reset && !axil_reset && (req_toggle || ack_toggle)) begin
      fail($sformatf("toggles %0d/%0d as the slave leaves reset", req_toggle, ack_toggle));
    end
    prior_axil_reset = axil_reset;
  end

  // Nothing unknown once a reset has reached the registers
  // This only bites in a four-state simulator.
  always @(posedge clk) begin
    logic core_reset_seen;
    if (core_reset === 1'b1) begin
      core_reset_seen = 1'b1;
    end else if (core_reset_seen &&
                 $isunknown({core_reset, accept_enable, clearing, sweep_active, sweep_addr, seed, ack_toggle, ack_error,
                             u_csr.count, u_csr.enable, u_csr.overflow})) begin
      fail("unknown core-side output or counter after reset");
    end
  end

  always @(posedge axil_clk) begin
    logic axil_reset_seen;
    if (axil_reset === 1'b1) begin
      axil_reset_seen = 1'b1;
    end else if (axil_reset_seen &&
                 ($isunknown({axil_reset, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                              req_toggle}) ||
                  (s_axil_bvalid && $isunknown(s_axil_bresp)) ||
                  (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})))) begin
      fail("unknown AXI4-Lite output after reset");
    end
  end

  function automatic logic [32:0] model_read(input logic [11:0] address);
    if (address == ADDR_ID) begin
      return {1'b1, ID_VALUE};
    end else if (address == ADDR_CTRL) begin
      return {1'b1, 31'b0, model_enable};
    end else if (address == ADDR_STATUS) begin
      return {1'b1, 29'b0, model_overflow, clearing, ~slice_idle};
    end else if (address == ADDR_SEED) begin
      return {1'b1, model_seed};
    end else if (address >= ADDR_BUILDS && address <= ADDR_STALLS && address[1:0] == 2'b00) begin
      return {1'b1, model_count[3'((address - ADDR_BUILDS) >> 2)]};
    end
    return '0;
  endfunction

  // Model, sweep and output checks, on the values before each edge
  always @(posedge clk) begin
    logic [32:0] lookup;
    logic        error;
    logic [3:0]  step_bits [7];
    logic        prior_sweep_active;
    logic        prior_ready;
    logic        stalled;
    logic [2:0]  port_events;
    int          sweep_run;
    logic [7:0]  sweep_next;
    clk_cycle <= clk_cycle + 1;
    if (model_on) begin
      if (core_reset) begin
        last_core_reset_cycle = clk_cycle;
        model_enable = 1'b1;
        model_seed = SEED_RESET;
        model_overflow = 1'b0;
        for (int i = 0; i < 7; i++) begin
          model_count[i] = '0;
        end
        port_events = '0;
        if (accept_enable) begin
          fail("accept_enable high in core reset");
        end
        sweep_run = 0;
        sweep_next = '0;
        prior_sweep_active = 1'b0;
      end else begin
        if (seed != model_seed) begin
          fail($sformatf("seed output 0x%08x, model 0x%08x", seed, model_seed));
        end
        if (accept_enable != (model_enable & ~clearing)) begin
          fail("accept_enable differs from ENABLE and CLEARING");
        end

        // Core access
        if (u_csr.access) begin
          access_log.push_back({32'(clk_cycle), req_write, req_addr, req_wdata});
          lookup = model_read(req_addr);
          if (req_write) begin
            error = ~lookup[32] |
                    ((req_addr == ADDR_SEED) & ~((model_count[OCCUPANCY_INDEX] == 0) & slice_idle & ~clearing));
            write_expect.push_back(error ? SLVERR : OKAY);
            if (req_addr == ADDR_CTRL && req_wstrb[0]) begin
              model_enable = req_wdata[0];
              if (req_wdata[1] && !clearing) begin
                last_clear_cycle = clk_cycle;
              end
            end
            if (req_addr == ADDR_SEED && !error) begin
              for (int b = 0; b < 4; b++) begin
                if (req_wstrb[b]) begin
                  model_seed[b*8 +: 8] = req_wdata[b*8 +: 8];
                end
              end
            end
          end else begin
            read_expect.push_back(lookup[32] ? {OKAY, lookup[31:0]} : {SLVERR, 32'b0});
          end
        end

        // Sweep order and the drain rule
        if (sweep_active) begin
          if (sweep_addr != sweep_next) begin
            fail($sformatf("sweep address %0d, expected %0d", sweep_addr, sweep_next));
          end
          if (!clearing) begin
            fail("sweep without CLEARING");
          end
          if (!idle_forced && (busy_left != 0 || build_accepted || probe_accepted)) begin
            fail("key inside the slice during the sweep");
          end
          if (!prior_sweep_active) begin
            first_sweep_cycle = clk_cycle;
            if (prior_ready) begin
              fail("sweep began while a stream could still accept a key");
            end
          end
          sweep_next = sweep_next + 1'b1;
          sweep_run++;
        end else if (prior_sweep_active) begin
          if (sweep_run != 256) begin
            fail($sformatf("sweep of %0d cycles", sweep_run));
          end
          if (clearing) begin
            fail("CLEARING still high after the last bucket");
          end
          sweeps_done++;
          sweep_run = 0;
          sweep_next = '0;
        end

        // Counters, zeroed at the first sweep edge
        // The port events count one edge late
        step_bits[0] = 4'(port_events[0]);
        step_bits[1] = 4'(port_events[1]);
        step_bits[2] = 4'(matches_written);
        step_bits[3] = 4'($countones(bank_dropped));
        step_bits[4] = 4'($countones(bank_displaced));
        step_bits[5] = 4'($countones(bank_stored));
        step_bits[6] = 4'(port_events[2]);
        stalled = (build_valid & ~build_ready) | (probe_valid & ~probe_ready);
        port_events = {stalled, probe_accepted, build_accepted};
        if (sweep_active && sweep_addr == 8'd0) begin
          for (int i = 0; i < 7; i++) begin
            model_count[i] = '0;
          end
          port_events = '0;
          model_overflow = 1'b0;
        end else begin
          for (int i = 0; i < 7; i++) begin
            model_count[i] = model_count[i] + 32'(step_bits[i]);
          end
          model_overflow = model_overflow | (|bank_dropped);
        end
        prior_sweep_active = sweep_active;
      end
    end
    prior_ready = build_ready;
  end

  // Master channels
  // Each channel task drives at a sample point and treats the ready it sees
  // there as the ready of the next edge, since every ready comes from
  // registers. An AXI4-Lite reset at the port drops the access.
  task automatic send_aw(input logic [11:0] address, input int delay, output logic aborted);
    logic taken;
    int   resets;
    aborted = 1'b0;
    resets = port_resets;
    repeat (delay) axil_step();
    s_axil_awaddr = address;
    s_axil_awprot = 3'($urandom);
    s_axil_awvalid = 1'b1;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      if (!axil_rst_n || port_resets != resets) begin
        aborted = 1'b1;
        break;
      end
      if (cycle == TIMEOUT) begin
        fail($sformatf("awready timeout at 0x%03x", address));
        aborted = 1'b1;
        break;
      end
      taken = s_axil_awready;
      axil_step();
      if (taken) begin
        break;
      end
    end
    s_axil_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobes, input int delay, output logic aborted);
    logic taken;
    int   resets;
    aborted = 1'b0;
    resets = port_resets;
    repeat (delay) axil_step();
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      if (!axil_rst_n || port_resets != resets) begin
        aborted = 1'b1;
        break;
      end
      if (cycle == TIMEOUT) begin
        fail("wready timeout");
        aborted = 1'b1;
        break;
      end
      taken = s_axil_wready;
      axil_step();
      if (taken) begin
        break;
      end
    end
    s_axil_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] address, input int delay, output logic aborted);
    logic taken;
    int   resets;
    aborted = 1'b0;
    resets = port_resets;
    repeat (delay) axil_step();
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom);
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      if (!axil_rst_n || port_resets != resets) begin
        aborted = 1'b1;
        break;
      end
      if (cycle == TIMEOUT) begin
        fail($sformatf("arready timeout at 0x%03x", address));
        aborted = 1'b1;
        break;
      end
      taken = s_axil_arready;
      axil_step();
      if (taken) begin
        break;
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic wait_response(input logic is_write, input int count_before, input int resets, output logic aborted);
    aborted = 1'b0;
    for (int cycle = 0; cycle <= TIMEOUT; cycle++) begin
      if ((is_write ? b_count : r_count) > count_before) begin
        break;
      end
      if (!axil_rst_n || port_resets != resets) begin
        aborted = 1'b1;
        break;
      end
      if (cycle == TIMEOUT) begin
        fail(is_write ? "write response timeout" : "read response timeout");
        aborted = 1'b1;
        break;
      end
      axil_step();
    end
  endtask

  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input int aw_delay, input int w_delay,
                              output logic [1:0] response, output logic aborted);
    int   count_before;
    int   resets;
    logic aw_aborted;
    logic w_aborted;
    count_before = b_count;
    resets = port_resets;
    response = 2'bxx;
    fork
      send_aw(address, aw_delay, aw_aborted);
      send_w(data, strobes, w_delay, w_aborted);
    join
    aborted = aw_aborted | w_aborted;
    if (!aborted) begin
      wait_response(1'b1, count_before, resets, aborted);
      response = last_bresp;
    end
  endtask

  task automatic read_access(input logic [11:0] address, input int delay,
                             output logic [31:0] data, output logic [1:0] response, output logic aborted);
    int count_before;
    int resets;
    count_before = r_count;
    resets = port_resets;
    response = 2'bxx;
    data = 'x;
    send_ar(address, delay, aborted);
    if (!aborted) begin
      wait_response(1'b0, count_before, resets, aborted);
      response = last_rresp;
      data = last_rdata;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] expected);
    logic [1:0] response;
    logic       aborted;
    write_access(address, data, strobes, 0, 0, response, aborted);
    check(!aborted && response == expected,
          $sformatf("write 0x%08x/%b to 0x%03x answered %0d, expected %0d", data, strobes, address, response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [1:0] expected_response,
                             input logic [31:0] expected_data);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    read_access(address, 0, data, response, aborted);
    check(!aborted && response == expected_response && data == expected_data,
          $sformatf("read of 0x%03x gave %0d/0x%08x, expected %0d/0x%08x", address, response, data,
                    expected_response, expected_data));
  endtask

  task automatic wait_settled();
    for (int cycle = 0; cycle <= 4 * TIMEOUT; cycle++) begin
      if (rst_n && axil_rst_n && !core_reset && !axil_reset && !clearing && !s_axil_bvalid && !s_axil_rvalid &&
          !u_regs.pending && !u_regs.aw_held && !u_regs.w_held && !u_regs.ar_held && !u_regs.core_reset_copy) begin
        break;
      end
      if (cycle == 4 * TIMEOUT) begin
        fail("registers did not settle");
      end
      clk_step();
    end
    align_axil();
  endtask

  task automatic flush_model_queues();
    write_expect.delete();
    read_expect.delete();
  endtask

  // Reset values, taken from the register table
  task automatic test_reset_values();
    int          release_cycle;
    logic [31:0] expected_ctrl;
    $display("regs: power-on reset, both resets for the stated minimum");
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) clk_step();
    model_on = 1'b1;
    repeat (CORE_RESET_STATED - 8) clk_step();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    release_cycle = clk_cycle;

    $display("regs: reads during the sweep after reset");
    expect_read(ADDR_STATUS, OKAY, 32'h2);
    expect_read(ADDR_BUILDS, OKAY, 32'h0);
    expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
    while (clearing) begin
      clk_step();
    end
    check(clk_cycle - release_cycle >= 256 && clk_cycle - release_cycle <= 270,
          $sformatf("CLEARING for %0d cycles after rst_n rose", clk_cycle - release_cycle));
    $display("regs: CLEARING fell %0d cycles after rst_n rose", clk_cycle - release_cycle);
    align_axil();

    $display("regs: reset values");
    expected_ctrl = break_reset_value ? 32'h0 : 32'h1;
    expect_read(ADDR_ID, OKAY, ID_VALUE);
    expect_read(ADDR_CTRL, OKAY, expected_ctrl);
    expect_read(ADDR_STATUS, OKAY, 32'h0);
    expect_read(ADDR_SEED, OKAY, SEED_RESET);
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, 32'h0);
    end
    check(seed == SEED_RESET && accept_enable, "seed and accept_enable outputs after reset");
  endtask

  // Plain access to every register
  task automatic test_register_access();
    logic [11:0] invalid [8] = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00F};
    $display("regs: register access");
    write_register(ADDR_CTRL, 32'h0, 4'hF, OKAY);
    expect_read(ADDR_CTRL, OKAY, 32'h0);
    check(!accept_enable, "accept_enable with ENABLE 0");
    write_register(ADDR_CTRL, 32'hFFFF_FFFD, 4'hF, OKAY);
    expect_read(ADDR_CTRL, OKAY, 32'h1);
    write_register(ADDR_SEED, 32'h1234_5678, 4'hF, OKAY);
    expect_read(ADDR_SEED, OKAY, 32'h1234_5678);
    check(seed == 32'h1234_5678, "seed output after a SEED write");
    write_register(ADDR_SEED, 32'h0, 4'hF, OKAY);
    expect_read(ADDR_SEED, OKAY, 32'h0);

    $display("regs: writes to read-only registers");
    write_register(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    for (int i = 0; i < 7; i++) begin
      write_register(ADDR_BUILDS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
    end
    expect_read(ADDR_ID, OKAY, ID_VALUE);
    expect_read(ADDR_STATUS, OKAY, 32'h0);
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, 32'h0);
    end

    $display("regs: other addresses give SLVERR");
    foreach (invalid[i]) begin
      expect_read(invalid[i], SLVERR, 32'h0);
      write_register(invalid[i], 32'h0000_0002, 4'hF, SLVERR);
    end
    expect_read(ADDR_CTRL, OKAY, 32'h1);
    expect_read(ADDR_SEED, OKAY, 32'h0);
    check(!clearing, "a write to another address started a clear");
  endtask

  // Byte strobes on SEED and CTRL
  task automatic test_strobes();
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    int          count_before;
    $display("regs: write strobes");
    expected = 32'h0;
    for (int strobes = 0; strobes < 16; strobes++) begin
      data = $urandom;
      write_register(ADDR_SEED, data, 4'(strobes), OKAY);
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) begin
          expected[b*8 +: 8] = data[b*8 +: 8];
        end
      end
      expect_read(ADDR_SEED, OKAY, expected);
    end
    write_register(ADDR_CTRL, 32'h0000_0002, 4'hE, OKAY);
    check(!clearing, "CLEAR written without strobe 0");
    write_register(ADDR_CTRL, 32'h0, 4'hE, OKAY);
    expect_read(ADDR_CTRL, OKAY, 32'h1);
    write_register(ADDR_CTRL, 32'h0, 4'h1, OKAY);
    expect_read(ADDR_CTRL, OKAY, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FF01, 4'h1, OKAY);
    expect_read(ADDR_CTRL, OKAY, 32'h1);

    $display("regs: response held under bready low");
    bready_hold = 1'b1;
    count_before = b_count;
    fork
      write_access(ADDR_SEED, 32'hCAFE_F00D, 4'hF, 0, 0, response, aborted);
      begin
        repeat (12) axil_step();
        check(s_axil_bvalid && s_axil_bresp == OKAY && b_count == count_before, "bvalid held while bready is low");
        check(!s_axil_awready && !s_axil_wready, "awready or wready high with a response waiting");
        bready_hold = 1'b0;
      end
    join
    check(!aborted && response == OKAY && b_count == count_before + 1, "held write response");
    expect_read(ADDR_SEED, OKAY, 32'hCAFE_F00D);
  endtask

  // SEED refused while the table is in use
  task automatic test_seed_errors();
    $display("regs: SEED refused while busy, occupied or clearing");
    write_register(ADDR_SEED, 32'h1111_1111, 4'hF, OKAY);
    idle_value = 1'b0;
    repeat (2) clk_step();
    align_axil();
    write_register(ADDR_SEED, 32'h2222_2222, 4'hF, SLVERR);
    expect_read(ADDR_STATUS, OKAY, 32'h1);
    idle_value = 1'b1;
    expect_read(ADDR_SEED, OKAY, 32'h1111_1111);

    // Hold the drain open to write during CLEARING
    idle_value = 1'b0;
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    check(clearing && !sweep_active && !accept_enable, "clear write entered the drain");
    write_register(ADDR_SEED, 32'h3333_3333, 4'hF, SLVERR);
    expect_read(ADDR_STATUS, OKAY, 32'h3);
    check(!sweep_active, "sweep began while the slice was busy");
    idle_value = 1'b1;
    wait_settled();
    expect_read(ADDR_SEED, OKAY, 32'h1111_1111);

    // Store one entry
    stored_extra = NUM_BANKS'(1);
    clk_step();
    stored_extra = '0;
    align_axil();
    expect_read(ADDR_OCCUPANCY, OKAY, 32'h1);
    write_register(ADDR_SEED, 32'h4444_4444, 4'hF, SLVERR);
    expect_read(ADDR_SEED, OKAY, 32'h1111_1111);
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    wait_settled();
    expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
    write_register(ADDR_SEED, 32'h5555_5555, 4'hF, OKAY);
    expect_read(ADDR_SEED, OKAY, 32'h5555_5555);
  endtask

  // Write halves in either order, and a read beside a write
  task automatic test_write_order();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    logic        write_aborted;
    logic        read_aborted;
    $display("regs: address and data on different edges");
    write_access(ADDR_SEED, 32'h0A0A_0A0A, 4'hF, 0, 3, write_response, write_aborted);
    check(!write_aborted && write_response == OKAY, "write with data 3 cycles late");
    expect_read(ADDR_SEED, OKAY, 32'h0A0A_0A0A);
    write_access(ADDR_SEED, 32'h0B0B_0B0B, 4'hF, 5, 0, write_response, write_aborted);
    check(!write_aborted && write_response == OKAY, "write with address 5 cycles late");
    expect_read(ADDR_SEED, OKAY, 32'h0B0B_0B0B);

    $display("regs: read and write on the same edge, write first");
    fork
      write_access(ADDR_SEED, 32'h0C0C_0C0C, 4'hF, 0, 0, write_response, write_aborted);
      read_access(ADDR_SEED, 0, data, read_response, read_aborted);
    join
    check(!write_aborted && !read_aborted && write_response == OKAY && read_response == OKAY && data == 32'h0C0C_0C0C,
          $sformatf("same-edge read gave 0x%08x", data));
    fork
      write_access(ADDR_CTRL, 32'h0, 4'hF, 0, 0, write_response, write_aborted);
      read_access(ADDR_CTRL, 0, data, read_response, read_aborted);
    join
    check(!read_aborted && read_response == OKAY && data == 32'h0, "same-edge CTRL read saw the old value");

    $display("regs: read on the edge of the last write half");
    fork
      write_access(ADDR_CTRL, 32'h1, 4'hF, 0, 2, write_response, write_aborted);
      read_access(ADDR_CTRL, 2, data, read_response, read_aborted);
    join
    check(!read_aborted && read_response == OKAY && data == 32'h1, "read with the last write half saw the old value");
  endtask

  // Partial write held across a core reset
  task automatic test_half_write_reset();
    logic [1:0] response;
    logic       aborted;
    $display("regs: core reset between the two halves of a write");
    check_responses = 1'b0;
    for (int half = 0; half < 2; half++) begin
      fork
        write_access(ADDR_CTRL, 32'h0, 4'hF, half == 0 ? 0 : 30, half == 0 ? 30 : 0, response, aborted);
        begin
          repeat (4) clk_step();
          rst_n = 1'b0;
          repeat (core_reset_derived) clk_step();
          rst_n = 1'b1;
        end
      join
      check(!aborted && response == SLVERR, $sformatf("half write across a core reset answered %0d", response));
      wait_settled();
      flush_model_queues();
      check_responses = 1'b1;
      expect_read(ADDR_CTRL, OKAY, 32'h1);
      check_responses = 1'b0;
    end
    check_responses = 1'b1;
  endtask

  // Counters under random events
  task automatic test_counters();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    $display("regs: counters under random events");
    write_register(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    idle_forced = 1'b0;
    events_on = 1'b1;
    traffic_on = 1'b1;
    for (int i = 0; i < 300; i++) begin
      address = ADDR_BUILDS + 12'(4 * $urandom_range(0, 6));
      read_access(address, $urandom_range(0, 2), data, response, aborted);
      check(!aborted, "counter read dropped");
    end
    events_on = 1'b0;
    traffic_on = 1'b0;
    repeat (40) clk_step();
    align_axil();
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, model_count[i]);
      check(model_count[i] != 0, $sformatf("counter %0d never counted", i));
    end
    expect_read(ADDR_STATUS, OKAY, {29'b0, model_overflow, 2'b00});
    check(model_overflow, "OVERFLOW never set");
    $display("regs: counts %0d %0d %0d %0d %0d %0d %0d", model_count[0], model_count[1], model_count[2],
             model_count[3], model_count[4], model_count[5], model_count[6]);
  endtask

  // Clear with keys in flight, then its timing with an idle slice
  task automatic test_clear();
    int sweeps_before;
    $display("regs: clear with keys in flight");
    idle_forced = 1'b0;
    events_on = 1'b1;
    traffic_on = 1'b1;
    repeat (50) clk_step();
    align_axil();
    sweeps_before = sweeps_done;
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    repeat (20) clk_step();
    align_axil();
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    while (!sweep_active) begin
      clk_step();
    end
    align_axil();
    expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
    expect_read(ADDR_BUILDS, OKAY, 32'h0);
    expect_read(ADDR_STATUS, OKAY, 32'h2);
    events_on = 1'b0;
    wait_settled();
    traffic_on = 1'b0;
    repeat (40) clk_step();
    align_axil();
    check(sweeps_done == sweeps_before + 1, $sformatf("%0d sweeps for two clear writes", sweeps_done - sweeps_before));
    expect_read(ADDR_STALLS, OKAY, model_count[6]);
    check(model_count[6] != 0, "no stall counted during the sweep");
    expect_read(ADDR_STATUS, OKAY, 32'h0);

    $display("regs: clear timing with an idle slice");
    idle_forced = 1'b1;
    idle_value = 1'b1;
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    wait_settled();
    check(first_sweep_cycle == last_clear_cycle + 3,
          $sformatf("sweep began %0d edges after the clear write", first_sweep_cycle - last_clear_cycle - 1));
    write_register(ADDR_SEED, 32'h6666_6666, 4'hF, OKAY);
    expect_read(ADDR_SEED, OKAY, 32'h6666_6666);
  endtask

  // Mixed random accesses against the model
  localparam logic [11:0] RANDOM_ADDRESSES [14] = '{12'h000, 12'h004, 12'h004, 12'h008, 12'h00C, 12'h00C, 12'h00C,
                                                    12'h010, 12'h018, 12'h024, 12'h028, 12'h02C, 12'h003, 12'hFFC};

  task automatic random_writes(input int accesses);
    logic [1:0]  response;
    logic        aborted;
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < accesses; i++) begin
      address = RANDOM_ADDRESSES[$urandom_range(0, 13)];
      data = $urandom;
      if (address == ADDR_CTRL) begin
        data[1] = $urandom_range(0, 15) == 0;
      end
      write_access(address, data, 4'($urandom), $urandom_range(0, 3), $urandom_range(0, 3), response, aborted);
      check(!aborted, "random write dropped");
      if ((i % 64) == 32) begin
        events_on = ~events_on;
        traffic_on = ~traffic_on;
      end
    end
  endtask

  task automatic random_reads(input int accesses);
    logic [1:0]  response;
    logic        aborted;
    logic [31:0] data;
    for (int i = 0; i < accesses; i++) begin
      read_access(RANDOM_ADDRESSES[$urandom_range(0, 13)], $urandom_range(0, 3), data, response, aborted);
      check(!aborted, "random read dropped");
    end
  endtask

  task automatic test_random_traffic(input int accesses);
    $display("regs: %0d random writes and reads", accesses);
    idle_forced = 1'b0;
    ready_random = 1'b1;
    fork
      random_writes(accesses);
      random_reads(accesses);
    join
    ready_random = 1'b0;
    events_on = 1'b0;
    traffic_on = 1'b0;
    wait_settled();
    check(write_expect.size() == 0 && read_expect.size() == 0, "model expects responses that never came");

    // Empty the table for the tests that follow
    idle_forced = 1'b1;
    idle_value = 1'b1;
    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    wait_settled();
  endtask

  function automatic string kind_name(input int kind);
    if (kind == KIND_CORE) begin
      return "core";
    end else if (kind == KIND_AXIL) begin
      return "AXI4-Lite";
    end
    return "both";
  endfunction

  // Drive the reset ports low for their lengths
  task automatic pulse_resets(input int kind, input int core_cycles, input int axil_cycles);
    if (kind != KIND_AXIL) begin
      rst_n = 1'b0;
    end
    if (kind != KIND_CORE) begin
      axil_rst_n = 1'b0;
    end
    fork
      begin
        if (kind != KIND_AXIL) begin
          repeat (core_cycles) clk_step();
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != KIND_CORE) begin
          repeat (axil_cycles) axil_step();
          axil_rst_n = 1'b1;
        end
      end
    join
  endtask

  // One reset in one cycle of a transfer
  task automatic reset_case(input int kind, input logic is_write, input int core_cycles, input int axil_cycles,
                            input int delay, input logic parity);
    string       name;
    int          log_start;
    int          start_cycle;
    int          b_before;
    int          r_before;
    int          carried;
    int          done_cycle;
    int          accepted_cycle;
    logic        after_reset;
    logic [31:0] seed_before;
    logic [31:0] seed_new;
    logic [31:0] main_data;
    logic [1:0]  main_response;
    logic        main_aborted;
    logic [31:0] next_data;
    logic [1:0]  next_response;
    logic        next_aborted;
    logic        expected_enable;

    name = $sformatf("%s reset %0d/%0d at +%0d, %s from toggle %0d", kind_name(kind), core_cycles, axil_cycles, delay,
                     is_write ? "write" : "read", parity);
    wait_settled();

    // Start from either toggle value, since the two clear to zero differently
    if (req_toggle != parity) begin
      expect_read(ADDR_ID, OKAY, ID_VALUE);
      wait_settled();
    end
    seed_before = model_seed;
    seed_new = ~seed_before;
    log_start = access_log.size();
    start_cycle = clk_cycle;
    b_before = b_count;
    r_before = r_count;
    check_responses = 1'b0;

    fork
      begin
        if (!is_write) begin
          read_access(ADDR_SEED, 0, main_data, main_response, main_aborted);
        end else if (kind == KIND_CORE) begin
          write_access(ADDR_CTRL, 32'h0, 4'hF, 0, 0, main_response, main_aborted);
        end else begin
          write_access(ADDR_SEED, seed_new, 4'hF, 0, 0, main_response, main_aborted);
        end
      end
      begin
        repeat (delay) clk_step();
        pulse_resets(kind, core_cycles, axil_cycles);

        // Access on the other channel in the first cycle after the reset
        if (is_write) begin
          read_access(ADDR_ID, 0, next_data, next_response, next_aborted);
          check(!next_aborted && next_response == OKAY && next_data == ID_VALUE,
                $sformatf("%s: first read after the reset gave %0d/0x%08x", name, next_response, next_data));
        end else begin
          write_access(ADDR_CTRL, 32'h1, 4'hF, 0, 0, next_response, next_aborted);
          check(!next_aborted && next_response == OKAY,
                $sformatf("%s: first write after the reset answered %0d", name, next_response));
        end
      end
    join
    wait_settled();

    // Find the main access among those the core carried out
    carried = 0;
    done_cycle = 0;
    for (int i = log_start; i < access_log.size(); i++) begin
      if (access_log[i].write == is_write &&
          access_log[i].addr == (is_write && kind == KIND_CORE ? ADDR_CTRL : ADDR_SEED) &&
          (!is_write || access_log[i].wdata == (kind == KIND_CORE ? 32'h0 : seed_new))) begin
        carried++;
        done_cycle = access_log[i].cycle;
      end
    end
    check(carried <= 1, $sformatf("%s: access carried out %0d times", name, carried));
    after_reset = carried != 0 && done_cycle > last_core_reset_cycle;
    accepted_cycle = is_write ? (last_aw_cycle > last_w_cycle ? last_aw_cycle : last_w_cycle) : last_ar_cycle;
    expected_enable = 1'b1;

    if (kind == KIND_CORE) begin
      check((is_write ? b_count - b_before : r_count - r_before) == 1, $sformatf("%s: not exactly one response", name));
      check(last_copy_cycle > start_cycle, $sformatf("%s: the slave never saw the core reset", name));
      if (main_response == OKAY) begin
        check(carried == 1, $sformatf("%s: OKAY for an access never carried out", name));
        if (is_write) begin
          expected_enable = !after_reset;
        end else begin
          check(main_data == (after_reset ? SEED_RESET : seed_before),
                $sformatf("%s: read gave 0x%08x", name, main_data));
        end
      end else if (main_response == SLVERR) begin
        check(!after_reset, $sformatf("%s: SLVERR for an access carried out after the reset", name));
        check(is_write || main_data == 32'h0, $sformatf("%s: SLVERR read gave 0x%08x", name, main_data));
        check(accepted_cycle <= last_copy_cycle, $sformatf("%s: SLVERR for an access accepted after the reset", name));
      end else begin
        fail($sformatf("%s: no response", name));
      end
      if (accepted_cycle > last_copy_cycle) begin
        check(main_response == OKAY && after_reset, $sformatf("%s: access after the reset not carried out", name));
      end else if (carried == 0) begin
        check(main_response == SLVERR, $sformatf("%s: pending access not answered with SLVERR", name));
      end
    end else begin
      if (!main_aborted) begin
        check(main_response == OKAY && carried == 1, $sformatf("%s: response before the reset", name));
      end
      check(!after_reset || kind == KIND_AXIL, $sformatf("%s: carried out after the core reset", name));
    end
    flush_model_queues();
    check_responses = 1'b1;

    // Registers after the reset
    expect_read(ADDR_CTRL, OKAY, {31'b0, expected_enable});
    if (kind == KIND_AXIL) begin
      expect_read(ADDR_SEED, OKAY, (is_write && carried == 1) ? seed_new : seed_before);
      expect_read(ADDR_STATUS, OKAY, 32'h0);
    end else begin
      expect_read(ADDR_SEED, OKAY, SEED_RESET);
    end
    write_register(ADDR_CTRL, 32'h1, 4'h1, OKAY);
    write_register(ADDR_SEED, 32'h0100_0000 + 32'(delay), 4'hF, OKAY);
    expect_read(ADDR_SEED, OKAY, 32'h0100_0000 + 32'(delay));
  endtask

  // Each reset alone and both together, in each cycle of a transfer
  task automatic test_reset_matrix(input int core_cycles, input int axil_cycles);
    int failures_before;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        failures_before = failures;
        for (int delay = 0; delay < 14; delay++) begin
          reset_case(kind, 1'(is_write), core_cycles, axil_cycles, delay, 1'b0);
          reset_case(kind, 1'(is_write), core_cycles, axil_cycles, delay, 1'b1);
        end
        $display("regs: %s reset, %0d/%0d cycles, %s at +0 to +13 from both toggle values: %s",
                 kind_name(kind), core_cycles, axil_cycles,
                 is_write != 0 ? "write" : "read", failures == failures_before ? "pass" : "FAIL");
      end
    end
  endtask

  initial begin
    break_reset_value = $test$plusargs("break_reset_value");
    void'($value$plusargs("core_reset_cycles=%d", core_reset_derived));
    void'($value$plusargs("axil_reset_cycles=%d", axil_reset_derived));
    for (int i = 0; i < 7; i++) begin
      model_count[i] = '0;
    end
    $display("regs: NUM_BANKS %0d, shortest resets %0d clk and %0d axil_clk cycles", NUM_BANKS,
             core_reset_derived, axil_reset_derived);
    if (break_reset_value) begin
      $display("regs: expecting a wrong CTRL reset value on purpose");
    end

    test_reset_values();
    test_register_access();
    test_strobes();
    test_seed_errors();
    test_write_order();
    test_half_write_reset();
    test_counters();
    test_clear();
    test_random_traffic(400);
    $display("regs: resets in each cycle of a transfer");
    test_reset_matrix(core_reset_derived, axil_reset_derived);
    test_reset_matrix(CORE_RESET_STATED, AXIL_RESET_STATED);
    test_random_traffic(200);

    $display("regs: %0d checks, %0d failures, %0d sweeps", checks, failures, sweeps_done);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
