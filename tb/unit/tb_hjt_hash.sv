// Hash front end unit testbench

module tb_hjt_hash;

  localparam logic [31:0] DEFAULT_SEED = 32'h9E37_79B9;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [31:0] seed = DEFAULT_SEED;
  logic        stall = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_kind = 1'b0;
  logic [31:0] in_key = '0;
  logic [26:0] in_row = '0;

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [62:0] mul_product;
  logic [31:0] mul_reduced;

  logic [31:0] poly_low;
  int          errors = 0;
  int          checks = 0;

  always #5 clk = ~clk;

  // Multiplier on its own, both halves joined
  hjt_gf32_mul u_multiplier (
    .a         (mul_a),
    .b         (mul_b),
    .product   (mul_product),
    .unreduced (mul_product),
    .reduced   (mul_reduced)
  );

  // One pipeline per supported bank count
  logic       out_valid [3:5];
  logic       out_kind [3:5];
  logic [31:0] out_key [3:5];
  logic [26:0] out_row [3:5];
  logic [2:0] out_bank [3:5];
  logic [7:0] out_bucket [3:5];
  logic       busy [3:5];

  for (genvar banks = 3; banks <= 5; banks++) begin : g_hash
    logic [$clog2(banks)-1:0] bank;

    hjt_hash #(.NUM_BANKS(banks)) u_hash (
      .clk        (clk),
      .reset      (reset),
      .seed       (seed),
      .stall      (stall),
      .in_valid   (in_valid),
      .in_kind    (in_kind),
      .in_key     (in_key),
      .in_row     (in_row),
      .out_valid  (out_valid[banks]),
      .out_kind   (out_kind[banks]),
      .out_key    (out_key[banks]),
      .out_row    (out_row[banks]),
      .out_bank   (bank),
      .out_bucket (out_bucket[banks]),
      .busy       (busy[banks])
    );

    assign out_bank[banks] = 3'(bank);
  end

  // Bit-serial reference multiply
  function automatic logic [31:0] reference_multiply(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] result;
    logic [31:0] shifted;
    result = '0;
    shifted = a;
    for (int i = 0; i < 32; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = {shifted[30:0], 1'b0} ^ (shifted[31] ? poly_low : 32'h0);
    end
    return result;
  endfunction

  // Check one operand pair
  task automatic check_multiply(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] expected;
    mul_a = a;
    mul_b = b;
    #1;
    expected = reference_multiply(a, b);
    checks++;
    if (mul_reduced !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: %08h x %08h gives %08h, expected %08h", a, b, mul_reduced, expected);
      end
    end
  endtask

  // Pipeline model, two stages that hold under stall
  typedef struct packed {
    logic        valid;
    logic        kind;
    logic [31:0] key;
    logic [26:0] row;
    logic [31:0] seed;
  } stage_t;

  stage_t model_stage1;
  stage_t model_stage2;

  task automatic check_outputs();
    logic [31:0] hash;
    logic [63:0] global_bucket;
    for (int banks = 3; banks <= 5; banks++) begin
      checks++;
      if (out_valid[banks] !== model_stage2.valid || busy[banks] !== (model_stage1.valid | model_stage2.valid)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR: NB=%0d valid %b busy %b, expected %b %b at %0t", banks, out_valid[banks], busy[banks],
                   model_stage2.valid, model_stage1.valid | model_stage2.valid, $time);
        end
      end
      if (model_stage2.valid) begin
        hash = reference_multiply(model_stage2.seed, model_stage2.key);
        global_bucket = (64'(hash) * 64'(banks) * 64'd256) >> 32;
        if (out_kind[banks] !== model_stage2.kind || out_key[banks] !== model_stage2.key ||
            out_row[banks] !== model_stage2.row || out_bank[banks] !== 3'(global_bucket % 64'(banks)) ||
            out_bucket[banks] !== 8'(global_bucket / 64'(banks))) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: NB=%0d key %08h h %08h gives bank %0d bucket %0d, expected %0d %0d at %0t", banks,
                     out_key[banks], hash, out_bank[banks], out_bucket[banks], global_bucket % 64'(banks),
                     global_bucket / 64'(banks), $time);
          end
        end
      end
    end
  endtask

  // Drive one cycle and step the model to the next edge
  task automatic cycle(input logic valid, input logic [31:0] key, input int stall_percent);
    @(negedge clk);
    check_outputs();
    stall = ($urandom_range(99) < 32'(stall_percent));
    in_valid = valid;
    in_kind = 1'($urandom_range(1));
    in_key = key;
    in_row = 27'($urandom());
    if (!stall) begin
      model_stage2 = model_stage1;
      model_stage1 = '{valid, in_kind, key, in_row, seed};
    end
  endtask

  // Wait until both stages are empty
  task automatic drain();
    for (int i = 0; i < 8; i++) begin
      cycle(1'b0, '0, 0);
    end
  endtask

  // Keys that land on the edges of a bank or bucket when SEED is 1
  function automatic logic [31:0] boundary_key(input int banks, input int index, input int offset);
    logic [63:0] edge_value;
    edge_value = (64'(index) << 32) / 64'(banks * 256);
    return 32'(edge_value + 64'(offset));
  endfunction

  initial begin
    if (!$value$plusargs("poly_low=%h", poly_low)) begin
      poly_low = 32'h0000_008D;
    end
    $display("hash: reference p(x) low terms %08h", poly_low);

    // Corner operands
    check_multiply(32'h0, 32'h0);
    check_multiply(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_multiply(32'h8000_0000, 32'h8000_0000);
    check_multiply(DEFAULT_SEED, 32'h1);
    check_multiply(32'h1, DEFAULT_SEED);
    check_multiply(DEFAULT_SEED, 32'hFFFF_FFFF);
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        check_multiply(32'h1 << i, 32'h1 << j);
      end
    end
    $display("hash: %0d corner products checked, %0d errors", checks, errors);

    // Random operands
    for (int i = 0; i < 50000; i++) begin
      check_multiply($urandom(), $urandom());
    end
    for (int i = 0; i < 5000; i++) begin
      check_multiply(DEFAULT_SEED, $urandom());
    end
    $display("hash: %0d products checked, %0d errors", checks, errors);

    // Pipeline out of reset
    model_stage1 = '0;
    model_stage2 = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Full rate, no stall
    for (int i = 0; i < 2000; i++) begin
      cycle(1'b1, $urandom(), 0);
    end
    drain();
    $display("hash: full rate done, %0d checks, %0d errors", checks, errors);

    // Random valid and stall
    for (int i = 0; i < 4000; i++) begin
      cycle($urandom_range(3) != 0, $urandom(), 30);
    end
    drain();
    $display("hash: random stall done, %0d checks, %0d errors", checks, errors);

    // Multiply-shift edges with SEED = 1, so that h equals the key
    seed = 32'h1;
    for (int banks = 3; banks <= 5; banks++) begin
      for (int index = 0; index < banks * 256; index++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          cycle(1'b1, boundary_key(banks, index, offset), 10);
        end
      end
    end
    cycle(1'b1, 32'hFFFF_FFFF, 0);
    drain();
    $display("hash: bucket edges done, %0d checks, %0d errors", checks, errors);

    // Other seeds, zero included
    seed = 32'h0;
    for (int i = 0; i < 200; i++) begin
      cycle(1'b1, $urandom(), 20);
    end
    drain();
    seed = $urandom();
    for (int i = 0; i < 2000; i++) begin
      cycle(1'b1, $urandom(), 20);
    end
    drain();
    $display("hash: other seeds done, %0d checks, %0d errors", checks, errors);

    // Reset clears both stages
    for (int i = 0; i < 4; i++) begin
      cycle(1'b1, $urandom(), 0);
    end
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    model_stage1 = '0;
    model_stage2 = '0;
    in_valid = 1'b0;
    drain();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
