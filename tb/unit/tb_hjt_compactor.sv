// Compactor unit testbench

module tb_hjt_compactor #(
  parameter int NUM_BANKS = 4
);

  localparam int SLOTS = NUM_BANKS * 4;

  logic                      clk = 1'b0;
  logic                      reset = 1'b1;
  logic [SLOTS-1:0]          bank_match_valid = '0;
  logic [NUM_BANKS*27-1:0]   bank_probe_row = '0;
  logic [SLOTS*27-1:0]       bank_build_row = '0;
  logic [SLOTS-1:0]          bank_match_take;
  logic                      staged_valid;
  logic [127:0]              staged_data;
  logic                      staged_ready = 1'b0;
  logic                      busy;

  // A match is identified by its probe row and build row
  typedef logic [53:0] match_t;

  int          fair_wait;
  int          errors = 0;
  int          checks = 0;
  int          loaded = 0;
  int          delivered = 0;
  int          words = 0;
  int          full_words = 0;
  int          next_row = 1;
  int          wait_cycles [NUM_BANKS];
  int          longest_wait = 0;
  bit          pending [match_t];
  logic        model_staged_valid = 1'b0;
  match_t      model_staged [$];
  logic [NUM_BANKS-1:0] must_continue = '0;
  logic [SLOTS-1:0]     taken_last = '0;

  always #5 clk = ~clk;

  hjt_compactor #(.NUM_BANKS(NUM_BANKS)) u_dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .bank_match_valid (bank_match_valid),
    .bank_probe_row   (bank_probe_row),
    .bank_build_row   (bank_build_row),
    .bank_match_take  (bank_match_take),
    .staged_valid     (staged_valid),
    .staged_data      (staged_data),
    .staged_ready     (staged_ready),
    .busy             (busy)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s at %0t", message, $time);
    end
  endtask

  function automatic match_t slot_match(input int slot);
    return {bank_probe_row[(slot/4)*27 +: 27], bank_build_row[slot*27 +: 27]};
  endfunction

  // Compare the staging register with the model after an edge
  task automatic check_staged();
    match_t half0;
    match_t half1;
    checks++;
    if (staged_valid !== model_staged_valid || busy !== model_staged_valid) begin
      fail($sformatf("staged_valid %b busy %b, expected %b", staged_valid, busy, model_staged_valid));
      return;
    end
    if (!staged_valid) begin
      return;
    end
    half0 = staged_data[53:0];
    half1 = staged_data[117:64];
    if (staged_data[63:54] !== 10'b10_0000_0000) begin
      fail($sformatf("half 0 header %03h", staged_data[63:54]));
    end
    if (model_staged.size() == 1) begin
      if (staged_data[127:64] !== '0 || half0 !== model_staged[0]) begin
        fail($sformatf("one-match word %032h, expected %014h", staged_data, model_staged[0]));
      end
    end else begin
      if (staged_data[127:118] !== 10'b10_0000_0000) begin
        fail($sformatf("half 1 header %03h", staged_data[127:118]));
      end
      if (!((half0 === model_staged[0] && half1 === model_staged[1]) ||
            (half0 === model_staged[1] && half1 === model_staged[0]))) begin
        fail($sformatf("two-match word %032h, expected %014h and %014h", staged_data, model_staged[0],
                       model_staged[1]));
      end
    end
  endtask

  // Give an empty bank one to four new matches of one probe
  task automatic refill(input int bank, input int percent);
    logic [3:0] slots;
    if (bank_match_valid[bank*4 +: 4] != 4'b0 || $urandom_range(99) >= 32'(percent)) begin
      return;
    end
    slots = 4'($urandom_range(15, 1));
    bank_probe_row[bank*27 +: 27] = 27'(next_row);
    next_row++;
    for (int slot = 0; slot < 4; slot++) begin
      bank_build_row[(bank*4+slot)*27 +: 27] = 27'(next_row);
      next_row++;
      if (slots[slot]) begin
        pending[slot_match(bank*4+slot)] = 1'b1;
        loaded++;
      end
    end
    bank_match_valid[bank*4 +: 4] = slots;
  endtask

  // One cycle: check, drive, then step the model to the next edge
  task automatic cycle(input int refill_percent, input int ready_percent);
    logic             load_allowed;
    int               valid_count;
    int               take_count;
    logic [NUM_BANKS-1:0] taken_banks;
    logic [NUM_BANKS-1:0] left_banks;

    // Clear the matches taken at the last edge
    @(negedge clk);
    bank_match_valid = bank_match_valid & ~taken_last;
    taken_last = '0;
    check_staged();
    staged_ready = ($urandom_range(99) < 32'(ready_percent));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      refill(bank, refill_percent);
    end
    #1;

    // Takes: a subset of the valid matches, packed two to a word
    load_allowed = !model_staged_valid || staged_ready;
    valid_count = $countones(bank_match_valid);
    take_count = $countones(bank_match_take);
    if ((bank_match_take & ~bank_match_valid) != '0) begin
      fail($sformatf("take %h outside valid %h", bank_match_take, bank_match_valid));
    end
    if (!load_allowed && take_count != 0) begin
      fail("take while the staging register is held");
    end
    if (load_allowed && take_count != ((valid_count < 2) ? valid_count : 2)) begin
      fail($sformatf("%0d taken of %0d valid", take_count, valid_count));
    end

    // Fairness and back-to-back words of one bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      taken_banks[bank] = (bank_match_take[bank*4 +: 4] != 4'b0);
      left_banks[bank] = ((bank_match_valid[bank*4 +: 4] & ~bank_match_take[bank*4 +: 4]) != 4'b0);
      if (load_allowed && must_continue[bank] && !taken_banks[bank]) begin
        fail($sformatf("bank %0d lost priority before it was drained", bank));
      end
      if (load_allowed && bank_match_valid[bank*4 +: 4] != 4'b0) begin
        if (taken_banks[bank]) begin
          wait_cycles[bank] = 0;
        end else begin
          wait_cycles[bank]++;
          if (wait_cycles[bank] > longest_wait) begin
            longest_wait = wait_cycles[bank];
          end
          if (wait_cycles[bank] > fair_wait) begin
            fail($sformatf("bank %0d waited %0d cycles", bank, wait_cycles[bank]));
          end
        end
      end
    end
    if (load_allowed) begin
      must_continue = '0;
      for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
        if (taken_banks[bank] && left_banks[bank]) begin
          must_continue[bank] = 1'b1;
        end
      end
    end

    // Step the model
    if (model_staged_valid && staged_ready) begin
      foreach (model_staged[i]) begin
        if (!pending.exists(model_staged[i])) begin
          fail($sformatf("match %014h delivered twice or never loaded", model_staged[i]));
        end else begin
          pending.delete(model_staged[i]);
        end
        delivered++;
      end
      words++;
      if (model_staged.size() == 2) begin
        full_words++;
      end
      model_staged_valid = 1'b0;
      model_staged.delete();
    end
    if (take_count != 0 && load_allowed) begin
      model_staged.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (bank_match_take[slot]) begin
          model_staged.push_back(slot_match(slot));
        end
      end
      model_staged_valid = 1'b1;
      taken_last = bank_match_take;
    end
  endtask

  initial begin
    if (!$value$plusargs("fair_wait=%d", fair_wait)) begin
      fair_wait = 2 * (NUM_BANKS - 1);
    end
    $display("compactor: %0d banks, fairness bound %0d cycles", NUM_BANKS, fair_wait);
    foreach (wait_cycles[i]) begin
      wait_cycles[i] = 0;
    end

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Busy banks, output always ready
    for (int i = 0; i < 20000; i++) begin
      cycle(80, 100);
    end
    $display("compactor: ready phase %0d words, %0d with two matches, %0d errors", words, full_words, errors);

    // Random output backpressure
    for (int i = 0; i < 20000; i++) begin
      cycle(50, 60);
    end
    $display("compactor: backpressure phase %0d words, %0d errors", words, errors);

    // Sparse matches
    for (int i = 0; i < 20000; i++) begin
      cycle(5, 90);
    end

    // Drain everything
    for (int i = 0; i < 200; i++) begin
      cycle(0, 100);
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d matches never delivered", pending.size()));
    end
    $display("compactor: %0d matches loaded, %0d delivered in %0d words, longest wait %0d, %0d errors", loaded,
             delivered, words, longest_wait, errors);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
