// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_CHAINS = 27;
  parameter int CHAIN_LIMIT = 1000;

  localparam int PREAMBLE = 64;
  localparam int CHECKED = 256;
  localparam int MIN_MATCH = 128;
  localparam int MAX_STEPS = 2 * (CHAIN_LIMIT + PREAMBLE + CHECKED) + 2;

  real period_ns = 5.0;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wire         build_ready;
  wire         probe_ready;
  wire         match_valid;
  wire [127:0] match_data;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  // Functional inputs held quiet, resets held inactive
  hjt_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .build_valid    (1'b0),
    .build_ready    (build_ready),
    .build_data     (64'd0),
    .probe_valid    (1'b0),
    .probe_ready    (probe_ready),
    .probe_data     (64'd0),
    .match_valid    (match_valid),
    .match_ready    (1'b0),
    .match_data     (match_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks with aligned rising edges, axil_clk at half the rate
  initial begin
    forever begin
      #(period_ns / 2) clk = 1'b1;
      axil_clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      axil_clk = 1'b0;
    end
  end

  int  expected_length [SCAN_CHAINS];
  bit  on_axil_clk [SCAN_CHAINS];
  bit  traced [SCAN_CHAINS];
  int  steps [SCAN_CHAINS];
  bit  pattern [SCAN_CHAINS][MAX_STEPS];
  logic sampled [SCAN_CHAINS][MAX_STEPS];

  // Walking one, walking zero, then a Galois LFSR seeded per chain
  task automatic make_pattern(int chain);
    bit [31:0] state = 32'hACE1_2468 ^ (32'(chain + 1) * 32'h9E37_79B9);
    for (int step = 0; step < MAX_STEPS; step++) begin
      if (step < PREAMBLE / 2) begin
        pattern[chain][step] = (step == chain % (PREAMBLE / 2));
      end else if (step < PREAMBLE) begin
        pattern[chain][step] = (step - PREAMBLE / 2 != chain % (PREAMBLE / 2));
      end else begin
        pattern[chain][step] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  endtask

  // Read the lengths and clocks that the trace found
  function automatic bit read_expected(string path);
    int stream;
    int chain;
    int length;
    int clock;
    int whole;
    int fields;
    int rows = 0;
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $display("scan bench: cannot open %s", path);
      return 0;
    end
    while (!$feof(stream)) begin
      fields = $fscanf(stream, "%d %d %d %d\n", chain, length, clock, whole);
      if (fields <= 0) break;
      if (fields != 4 || chain != rows || rows >= SCAN_CHAINS || length < 0 || clock < 0 || clock > 1) begin
        $display("scan bench: cannot read row %0d of %s", rows + 1, path);
        $fclose(stream);
        return 0;
      end
      expected_length[chain] = length;
      on_axil_clk[chain] = clock[0];
      traced[chain] = whole != 0;
      rows++;
    end
    $fclose(stream);
    if (rows != SCAN_CHAINS) begin
      $display("scan bench: %0d rows in %s, %0d chains", rows, path, SCAN_CHAINS);
      return 0;
    end
    return 1;
  endfunction

  // Find the shortest delay at which the chain returns the pattern, or 0
  function automatic int measure_length(int chain, bit inverted);
    for (int delay = 1; delay <= steps[chain] - MIN_MATCH; delay++) begin
      bit matched = 1;
      logic polarity = delay[0] ^ inverted;
      for (int step = delay; step <= steps[chain]; step++) begin
        if (sampled[chain][step] !== (pattern[chain][step - delay] ^ polarity)) begin
          matched = 0;
          break;
        end
      end
      if (matched) return delay;
    end
    return 0;
  endfunction

  // Compare one chain with its pattern, shifted by the traced length
  function automatic bit judge_chain(int chain);
    int length = expected_length[chain];
    int measured = measure_length(chain, 0);
    int inverted = measured ? 0 : measure_length(chain, 1);
    int first_known = 0;
    int compared = 0;
    int errors = 0;
    int unknown = 0;
    bit passed;
    for (int step = steps[chain]; step >= 1; step--) begin
      if (!$isunknown(sampled[chain][step])) first_known = step;
    end
    if (length > 0) begin
      for (int step = length; step <= steps[chain]; step++) begin
        compared++;
        if ($isunknown(sampled[chain][step])) unknown++;
        if (sampled[chain][step] !== (pattern[chain][step - length] ^ length[0])) errors++;
      end
    end
    passed = traced[chain] && length > 0 && measured == length && compared >= PREAMBLE + CHECKED && errors == 0;
    $display("scan bench: %5d %s %6d %5s %8d %11d %8d %6d %7d %s%s", chain, on_axil_clk[chain] ? "axil_clk" : "clk     ",
             length, traced[chain] ? "whole" : "fault", measured, first_known, compared, errors, unknown,
             passed ? "PASS" : "FAIL",
             inverted ? $sformatf(" (inverted pattern after %0d)", inverted) : "");
    return passed;
  endfunction

  initial begin : shift
    string path;
    int    edges;
    int    failed;

    if (!$value$plusargs("expected=%s", path)) begin
      $display("scan bench: no +expected=FILE");
      path = "";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (path == "" || !read_expected(path)) begin
      $display("SCAN FAIL");
      $finish;
    end else begin

      // Size the run so that every chain flushes and then returns the whole pattern
      edges = 0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int length = expected_length[chain] > 0 && expected_length[chain] <= CHAIN_LIMIT
                               ? expected_length[chain] : CHAIN_LIMIT;
        automatic int rate = on_axil_clk[chain] ? 2 : 1;
        make_pattern(chain);
        if ((length + PREAMBLE + CHECKED) * rate > edges) edges = (length + PREAMBLE + CHECKED) * rate;
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        steps[chain] = on_axil_clk[chain] ? (edges + 1) / 2 : edges;
        scan_in[chain] = pattern[chain][0];
      end
      $display("scan bench: shifting %0d chains for %0d edges of clk at %.2f ns", SCAN_CHAINS, edges, period_ns);

      // Shift, sampling each chain a quarter period after the edges of its own clock
      for (int edge_count = 1; edge_count <= edges; edge_count++) begin
        @(posedge clk);
        #(period_ns / 4);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          automatic int step = on_axil_clk[chain] ? (edge_count + 1) / 2 : edge_count;
          if (!on_axil_clk[chain] || edge_count % 2 == 1) begin
            sampled[chain][step] = scan_out[chain];
            scan_in[chain] = pattern[chain][step];
          end
        end
        if (edge_count % 500 == 0) $display("scan bench: %0d edges", edge_count);
      end

      // Judge every chain
      $display("scan bench: chain clock    traced trace measured first-known compared errors unknown result");
      failed = 0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!judge_chain(chain)) failed++;
      end
      if (failed) begin
        $display("scan bench: %0d of %0d chains failed", failed, SCAN_CHAINS);
        $display("SCAN FAIL");
      end else begin
        $display("scan bench: all %0d chains carry the pattern", SCAN_CHAINS);
        $display("SCAN PASS");
      end
      $finish;
    end
  end

endmodule
