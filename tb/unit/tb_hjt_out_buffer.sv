// Output buffer unit testbench

module tb_hjt_out_buffer;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic         wr_ready;
  logic         match_valid;
  logic         match_ready = 1'b0;
  logic [127:0] match_data;
  logic         not_full;
  logic         empty;

  typedef struct {
    logic [127:0] data;
    int           edge_index;
  } word_t;

  word_t       held [$];
  int          latency;
  int          edge_index = 0;
  int          errors = 0;
  int          checks = 0;
  int          written = 0;
  int          delivered = 0;

  always #5 clk = ~clk;

  hjt_out_buffer u_dut (
    .clk         (clk),
    .reset       (reset),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .not_full    (not_full),
    .empty       (empty)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s at edge %0d", message, edge_index);
    end
  endtask

  // Random word in the match layout, half 1 present or all zero
  function automatic logic [127:0] random_word();
    logic [63:0] half0;
    logic [63:0] half1;
    half0 = {1'b1, 9'b0, 27'($urandom()), 27'($urandom())};
    half1 = {1'b1, 9'b0, 27'($urandom()), 27'($urandom())};
    if ($urandom_range(1) == 0) begin
      half1 = '0;
    end
    return {half1, half0};
  endfunction

  // Compare the outputs with the model after an edge
  task automatic check_state();
    int ram_words;
    checks++;
    ram_words = held.size() - (match_valid ? 1 : 0);
    if (match_valid && held.size() == 0) begin
      fail("match_valid with nothing written");
    end else if (match_valid && match_data !== held[0].data) begin
      fail($sformatf("match_data %032h, expected %032h", match_data, held[0].data));
    end
    if (match_valid && held.size() != 0 && edge_index < held[0].edge_index + latency) begin
      fail($sformatf("word written at edge %0d shown at edge %0d", held[0].edge_index, edge_index));
    end
    if (!match_valid && held.size() != 0 && edge_index >= held[0].edge_index + latency) begin
      fail($sformatf("word written at edge %0d still not shown at edge %0d", held[0].edge_index, edge_index));
    end
    if (wr_ready !== (ram_words < 128) || not_full !== wr_ready) begin
      fail($sformatf("wr_ready %b not_full %b with %0d words held", wr_ready, not_full, held.size()));
    end
    if (empty !== (held.size() == 0)) begin
      fail($sformatf("empty %b with %0d words held", empty, held.size()));
    end
  endtask

  // Toggle the inputs within the cycle; wr_ready must not move
  task automatic check_ready_is_registered();
    logic ready_before;
    logic saved_valid;
    logic saved_ready;
    ready_before = wr_ready;
    saved_valid = wr_valid;
    saved_ready = match_ready;
    for (int i = 0; i < 2; i++) begin
      wr_valid = ~wr_valid;
      match_ready = ~match_ready;
      #0.5;
      if (wr_ready !== ready_before) begin
        fail("wr_ready changed within a cycle");
      end
    end
    wr_valid = saved_valid;
    match_ready = saved_ready;
    #0.5;
  endtask

  // No entry may be read on the edge that writes it
  task automatic check_macro_ports();
    if (u_dut.u_rf_lo.rd_en && u_dut.u_rf_lo.wr_en && u_dut.u_rf_lo.rd_addr == u_dut.u_rf_lo.wr_addr) begin
      fail($sformatf("entry %0d read and written on one edge", u_dut.u_rf_lo.rd_addr));
    end
  endtask

  // One cycle: check, drive, then step the model to the next edge
  task automatic cycle(input int valid_percent, input int ready_percent);
    @(negedge clk);
    check_state();
    if (!(wr_valid && !wr_ready)) begin
      wr_valid = ($urandom_range(99) < 32'(valid_percent));
      wr_data = random_word();
    end
    match_ready = ($urandom_range(99) < 32'(ready_percent));
    check_ready_is_registered();
    check_macro_ports();
    if (match_valid && match_ready) begin
      void'(held.pop_front());
      delivered++;
    end
    edge_index++;
    if (wr_valid && wr_ready) begin
      held.push_back('{wr_data, edge_index});
      written++;
    end
  endtask

  initial begin
    int count;
    int filled;

    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 2;
    end
    $display("out_buffer: reference latency %0d", latency);

    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    edge_index++;

    // Full rate: write and read every cycle
    for (int i = 0; i < 5; i++) begin
      cycle(100, 100);
    end
    count = delivered;
    for (int i = 0; i < 1000; i++) begin
      cycle(100, 100);
    end
    if (delivered - count != 1000) begin
      fail($sformatf("full rate delivered %0d words in 1000 cycles", delivered - count));
    end
    $display("out_buffer: full rate %0d words in 1000 cycles, %0d errors", delivered - count, errors);
    for (int i = 0; i < 5; i++) begin
      cycle(0, 100);
    end

    // Fill with match_ready low
    count = written;
    for (int i = 0; i < 140; i++) begin
      cycle(100, 0);
    end
    if (written - count < 128) begin
      fail($sformatf("fill took only %0d words", written - count));
    end
    $display("out_buffer: fill took %0d words, %0d errors", written - count, errors);

    // Drain at one word per cycle
    count = delivered;
    filled = held.size();
    for (int i = 0; i < 140; i++) begin
      cycle(0, 100);
      if (i < filled && !match_valid) begin
        fail($sformatf("drain paused after %0d words", i));
      end
    end
    if (delivered - count != filled || held.size() != 0) begin
      fail($sformatf("drain left %0d words", held.size()));
    end
    $display("out_buffer: drain gave %0d words, %0d errors", delivered - count, errors);

    // Random traffic
    for (int i = 0; i < 30000; i++) begin
      cycle(60, 60);
    end
    for (int i = 0; i < 10000; i++) begin
      cycle(90, 30);
    end
    for (int i = 0; i < 10000; i++) begin
      cycle(30, 90);
    end
    $display("out_buffer: random traffic done, %0d checks, %0d errors", checks, errors);

    // Reset with words held
    for (int i = 0; i < 20; i++) begin
      cycle(100, 0);
    end
    @(negedge clk);
    reset = 1'b1;
    wr_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    held.delete();
    @(negedge clk);
    edge_index++;
    for (int i = 0; i < 2000; i++) begin
      cycle(60, 60);
    end
    $display("out_buffer: reset done, %0d written, %0d delivered, %0d errors", written, delivered, errors);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
