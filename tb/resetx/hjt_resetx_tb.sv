// Reset from an unknown state

`timescale 1ns/1ps

module hjt_resetx_tb;

  localparam int NUM_BANKS = 4;
  localparam int SCAN_CHAINS = 27;

  // Minimum low times of the interface description
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;

  localparam int WATCH_EDGES = 400;
  localparam int AXIL_TIMEOUT = 100;
  localparam int FINDING_LIMIT = 20;

  localparam bit [31:0] ID_VALUE = 32'h484A_0100 | 32'(NUM_BANKS);
  localparam bit [31:0] CTRL_RESET = 32'h0000_0001;
  localparam bit [31:0] SEED_RESET = 32'h9E37_79B9;
  localparam bit [1:0] OKAY = 2'd0;

  // Clocks and resets
  real  period_ns = 1.2195;
  int   core_reset_cycles = CORE_RESET_CYCLES;
  int   axil_reset_cycles = AXIL_RESET_CYCLES;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // Inputs held idle
  logic                   build_valid = 1'b0;
  logic [63:0]            build_data = '0;
  logic                   probe_valid = 1'b0;
  logic [63:0]            probe_data = '0;
  logic                   match_ready = 1'b1;
  logic                   s_axil_awvalid = 1'b0;
  logic [11:0]            s_axil_awaddr = '0;
  logic [2:0]             s_axil_awprot = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_bready = 1'b0;
  logic                   s_axil_arvalid = 1'b0;
  logic [11:0]            s_axil_araddr = '0;
  logic [2:0]             s_axil_arprot = '0;
  logic                   s_axil_rready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  wire                   build_ready;
  wire                   probe_ready;
  wire                   match_valid;
  wire [127:0]           match_data;
  wire                   s_axil_awready;
  wire                   s_axil_wready;
  wire                   s_axil_bvalid;
  wire [1:0]             s_axil_bresp;
  wire                   s_axil_arready;
  wire                   s_axil_rvalid;
  wire [31:0]            s_axil_rdata;
  wire [1:0]             s_axil_rresp;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  int              findings = 0;
  longint unsigned clk_edge = 0;
  longint unsigned core_release_edge = 0;
  bit              core_released = 1'b0;
  bit              axil_released = 1'b0;
  bit              watch_done = 1'b0;
  int              core_low_edges = 0;
  int              axil_low_edges = 0;
  longint unsigned ready_edge = 0;

  function automatic void finding(string message);
    findings++;
    $display("RESETX FAIL: edge %0d: %s", clk_edge, message);
    if (findings >= FINDING_LIMIT) begin
      $display("RESETX FAIL: %0d findings, run stopped", findings);
      $fatal(1);
    end
  endfunction

  // Toggle axil_clk on every rising edge of clk, so that its rising edges
  // fall on every second rising edge of clk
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

  // Count the edges that sample each reset low
  always @(posedge clk) begin
    clk_edge++;
    if (rst_n === 1'b0) core_low_edges++;
  end

  always @(posedge axil_clk) begin
    if (axil_rst_n === 1'b0) axil_low_edges++;
  end

  // Check the outputs in the middle of every cycle after release
  // Each output is checked from the release of its own domain's reset, and
  // a data bus only while its valid is high. scan_out carries the chains,
  // which only shift mode uses.
  always @(negedge clk) begin
    if (core_released && !watch_done) begin
      if ($isunknown(build_ready)) finding($sformatf("build_ready is %b", build_ready));
      if ($isunknown(probe_ready)) finding($sformatf("probe_ready is %b", probe_ready));
      if ($isunknown(match_valid)) finding($sformatf("match_valid is %b", match_valid));
      if (match_valid === 1'b1 && $isunknown(match_data)) finding($sformatf("match_data is %h", match_data));
      if (match_valid === 1'b1) finding("match_valid is high, but no key was sent");
      if (ready_edge == 0 && build_ready === 1'b1 && probe_ready === 1'b1) ready_edge = clk_edge;
    end
    if (axil_released && !watch_done) begin
      if ($isunknown(s_axil_awready)) finding($sformatf("s_axil_awready is %b", s_axil_awready));
      if ($isunknown(s_axil_wready)) finding($sformatf("s_axil_wready is %b", s_axil_wready));
      if ($isunknown(s_axil_bvalid)) finding($sformatf("s_axil_bvalid is %b", s_axil_bvalid));
      if ($isunknown(s_axil_arready)) finding($sformatf("s_axil_arready is %b", s_axil_arready));
      if ($isunknown(s_axil_rvalid)) finding($sformatf("s_axil_rvalid is %b", s_axil_rvalid));
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) finding($sformatf("s_axil_bresp is %b", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
        finding($sformatf("s_axil_rresp is %b with s_axil_rdata %h", s_axil_rresp, s_axil_rdata));
      if (s_axil_bvalid === 1'b1) finding("s_axil_bvalid is high, but no write was made");
    end
  end

  // AXI4-Lite master
  // Inputs change on a falling edge of clk just before a rising edge of axil_clk.
  task automatic axil_sync();
    @(negedge clk);
    while (axil_clk !== 1'b0) @(negedge clk);
  endtask

  // Outputs are sampled at the same falling edge, so a handshake seen there
  // takes place at the next rising edge of axil_clk.
  task automatic read_register(input bit [11:0] address, input string name, output logic [31:0] data,
                               output logic [1:0] response);
    int cycles;
    data = 'x;
    response = 'x;
    axil_sync();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (cycles = 0; cycles < AXIL_TIMEOUT && s_axil_arready !== 1'b1; cycles++) axil_sync();
    axil_sync();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    for (; cycles < AXIL_TIMEOUT && s_axil_rvalid !== 1'b1; cycles++) axil_sync();
    data = s_axil_rdata;
    response = s_axil_rresp;
    axil_sync();
    s_axil_rready = 1'b0;
    if (cycles >= AXIL_TIMEOUT) begin
      finding($sformatf("read of %s (%h) not answered in %0d cycles of axil_clk", name, address, AXIL_TIMEOUT));
    end else begin
      $display("[%0d] %s %h %s", clk_edge, name, data, response === OKAY ? "OKAY" : $sformatf("resp %b", response));
    end
  endtask

  // Read every register once and compare with its reset value
  // STATUS.CLEARING depends on how far the sweep has come, so only BUSY
  // and OVERFLOW are compared.
  task automatic read_all();
    logic [31:0] data;
    logic [1:0]  response;
    string       names[12] = '{"ID", "CTRL", "STATUS", "SEED", "BUILDS", "PROBES", "MATCHES", "DROPPED",
                               "DISPLACEMENTS", "OCCUPANCY", "STALLS", "MAX_DISTANCE"};
    logic [31:0] expected[12] = '{ID_VALUE, CTRL_RESET, 32'h0, SEED_RESET, 32'h0, 32'h0, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] mask;
    int          minor;
    int          registers;

    // Take the revision from the command line
    // Revision 1.1 (+minor=1) sets MINOR in ID and adds MAX_DISTANCE.
    minor = 0;
    void'($value$plusargs("minor=%d", minor));
    expected[0] = ID_VALUE | (32'(minor) << 12);
    registers = (minor > 0) ? 12 : 11;
    for (int index = 0; index < registers; index++) begin
      read_register(12'(4 * index), names[index], data, response);
      mask = (names[index] == "STATUS") ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
      if ($isunknown(data) || $isunknown(response)) begin
        finding($sformatf("%s reads %h with response %b", names[index], data, response));
      end else if (response !== OKAY) begin
        finding($sformatf("%s answered with response %b", names[index], response));
      end else if ((data & mask) !== (expected[index] & mask)) begin
        finding($sformatf("%s reads %h, expected %h", names[index], data, expected[index]));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axil_reset_cycles=%d", axil_reset_cycles));

    // Hold both resets low from the start, each for its own length
    // The first rising edge of clk is also the first of axil_clk.
    $display("[%0d] resets low: rst_n for %0d cycles of clk, axil_rst_n for %0d cycles of axil_clk",
             clk_edge, core_reset_cycles, axil_reset_cycles);
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = clk_edge;
        core_released = 1'b1;
        $display("[%0d] rst_n released", clk_edge);
      end
      begin
        repeat (axil_reset_cycles) @(posedge axil_clk);
        @(negedge clk);
        axil_rst_n = 1'b1;
        axil_released = 1'b1;
        $display("[%0d] axil_rst_n released", clk_edge);
      end
    join
    if (core_low_edges != core_reset_cycles || axil_low_edges != axil_reset_cycles) begin
      finding($sformatf("the resets were sampled low on %0d clk and %0d axil_clk edges, not %0d and %0d",
                        core_low_edges, axil_low_edges, core_reset_cycles, axil_reset_cycles));
    end

    read_all();

    // Watch until the end of the window
    while (clk_edge < core_release_edge + WATCH_EDGES) @(negedge clk);
    watch_done = 1'b1;
    if (ready_edge == 0) begin
      finding($sformatf("build_ready and probe_ready still low %0d edges after rst_n rose", WATCH_EDGES));
    end else begin
      $display("[%0d] build_ready and probe_ready high %0d edges after rst_n rose", clk_edge,
               ready_edge - core_release_edge);
    end

    if (findings == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL: %0d findings", findings);
      $fatal(1);
    end
    $finish;
  end

endmodule
