// Stream input unit testbench

module tb_hjt_stream_in;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        accept_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        accepted;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_pop = 1'b0;
  logic        empty;

  int          depth;
  int          errors = 0;
  int          checks = 0;
  logic [63:0] held [$];
  logic        expected_ready = 1'b0;
  int          accept_count = 0;

  always #5 clk = ~clk;

  hjt_stream_in u_dut (
    .clk           (clk),
    .reset         (reset),
    .accept_enable (accept_enable),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .accepted      (accepted),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_pop       (out_pop),
    .empty         (empty)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s at %0t", message, $time);
    end
  endtask

  // Compare the outputs with the model after an edge
  task automatic check_state();
    checks++;
    if (in_ready !== expected_ready) begin
      fail($sformatf("in_ready %b, expected %b with %0d held", in_ready, expected_ready, held.size()));
    end
    if (out_valid !== (held.size() != 0) || empty !== (held.size() == 0)) begin
      fail($sformatf("out_valid %b empty %b with %0d held", out_valid, empty, held.size()));
    end
    if (held.size() != 0 && out_data !== held[0]) begin
      fail($sformatf("head %016h, expected %016h", out_data, held[0]));
    end
  endtask

  // Toggle every input within the cycle; in_ready must not move
  task automatic check_ready_is_registered();
    logic        ready_before;
    logic        saved_valid;
    logic        saved_pop;
    logic        saved_enable;
    logic [63:0] saved_data;
    ready_before = in_ready;
    saved_valid = in_valid;
    saved_pop = out_pop;
    saved_enable = accept_enable;
    saved_data = in_data;
    for (int i = 0; i < 3; i++) begin
      in_valid = ~in_valid;
      out_pop = 1'($urandom_range(1));
      accept_enable = ~accept_enable;
      in_data = {$urandom(), $urandom()};
      #0.5;
      if (in_ready !== ready_before) begin
        fail("in_ready changed within a cycle");
      end
    end
    in_valid = saved_valid;
    out_pop = saved_pop;
    accept_enable = saved_enable;
    in_data = saved_data;
    #0.5;
  endtask

  // One cycle: check, drive, then step the model to the next edge
  task automatic cycle(input int valid_percent, input int pop_percent, input int enable_percent);
    logic pop;
    @(negedge clk);
    check_state();

    // Hold a key that is still waiting, else offer a new one
    if (!(in_valid && !in_ready)) begin
      in_valid = ($urandom_range(99) < 32'(valid_percent));
      in_data = {$urandom(), $urandom()};
    end
    out_pop = ($urandom_range(99) < 32'(pop_percent));
    accept_enable = ($urandom_range(99) < 32'(enable_percent));
    check_ready_is_registered();

    if (accepted !== (in_valid & in_ready)) begin
      fail("accepted is not in_valid & in_ready");
    end
    pop = out_pop && held.size() != 0;
    if (pop) begin
      void'(held.pop_front());
    end
    if (in_valid && in_ready) begin
      held.push_back(in_data);
      accept_count++;
    end
    if (held.size() > 2) begin
      fail($sformatf("%0d keys held", held.size()));
    end
    expected_ready = accept_enable && held.size() < depth;
  endtask

  initial begin
    if (!$value$plusargs("depth=%d", depth)) begin
      depth = 2;
    end
    $display("stream_in: reference depth %0d", depth);

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Full rate: valid and pop held high
    for (int i = 0; i < 4; i++) begin
      cycle(100, 100, 100);
    end
    accept_count = 0;
    for (int i = 0; i < 1000; i++) begin
      cycle(100, 100, 100);
    end
    if (accept_count != 1000) begin
      fail($sformatf("full rate accepted %0d keys in 1000 cycles", accept_count));
    end
    $display("stream_in: full rate %0d keys in 1000 cycles, %0d errors", accept_count, errors);

    // Random valid and pop
    for (int i = 0; i < 20000; i++) begin
      cycle(70, 60, 100);
    end
    $display("stream_in: random stalls done, %0d checks, %0d errors", checks, errors);

    // Random enable as well
    for (int i = 0; i < 20000; i++) begin
      cycle(70, 50, 80);
    end
    $display("stream_in: random enable done, %0d checks, %0d errors", checks, errors);

    // Fill with the head blocked, then drain
    for (int i = 0; i < 10; i++) begin
      cycle(100, 0, 100);
    end
    for (int i = 0; i < 10; i++) begin
      cycle(0, 100, 100);
    end
    $display("stream_in: fill and drain done, %0d checks, %0d errors", checks, errors);

    // Reset with keys held
    for (int i = 0; i < 3; i++) begin
      cycle(100, 0, 100);
    end
    @(negedge clk);
    reset = 1'b1;
    in_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    held.delete();
    expected_ready = accept_enable;
    for (int i = 0; i < 200; i++) begin
      cycle(70, 60, 100);
    end
    $display("stream_in: reset done, %0d checks, %0d errors", checks, errors);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
