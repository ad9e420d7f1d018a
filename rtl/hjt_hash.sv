// Hash front end

module hjt_hash #(
  parameter int NUM_BANKS = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [31:0]                  seed,
  input  logic                         stall,
  input  logic                         in_valid,
  input  logic                         in_kind,
  input  logic [31:0]                  in_key,
  input  logic [26:0]                  in_row,
  output logic                         out_valid,
  output logic                         out_kind,
  output logic [31:0]                  out_key,
  output logic [26:0]                  out_row,
  output logic [$clog2(NUM_BANKS)-1:0] out_bank,
  output logic [7:0]                   out_bucket,
  output logic                         busy
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SCALED_BITS = 24 + BANK_BITS;

  logic [62:0]            product;
  logic [31:0]            reduced;
  logic                   stage1_valid;
  logic                   stage1_kind;
  logic [31:0]            stage1_key;
  logic [26:0]            stage1_row;
  logic [62:0]            stage1_product;
  logic                   stage2_valid;
  logic                   stage2_kind;
  logic [31:0]            stage2_key;
  logic [26:0]            stage2_row;
  logic [31:0]            stage2_hash;
  logic [SCALED_BITS-1:0] scaled;

  hjt_gf32_mul u_gf32_mul (
    .a         (seed),
    .b         (in_key),
    .product   (product),
    .unreduced (stage1_product),
    .reduced   (reduced)
  );

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (~stall) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Edge 1: unreduced product
  always_ff @(posedge clk) begin
    if (~stall) begin
      stage1_kind <= in_kind;
      stage1_key <= in_key;
      stage1_row <= in_row;
      stage1_product <= product;
    end
  end

  // Edge 2: reduced hash
  always_ff @(posedge clk) begin
    if (~stall) begin
      stage2_kind <= stage1_kind;
      stage2_key <= stage1_key;
      stage2_row <= stage1_row;
      stage2_hash <= reduced;
    end
  end

  // Multiply-shift
  // With g = (h * NUM_BANKS * 256) >> 32, g div NUM_BANKS is exactly h[31:24]
  // for any bank count, so only the bank needs arithmetic: the top bits of
  // NUM_BANKS * h[23:0].
  assign scaled = SCALED_BITS'(stage2_hash[23:0]) * SCALED_BITS'(NUM_BANKS);
  assign out_bank = scaled[SCALED_BITS-1 -: BANK_BITS];
  assign out_bucket = stage2_hash[31:24];

  assign out_valid = stage2_valid;
  assign out_kind = stage2_kind;
  assign out_key = stage2_key;
  assign out_row = stage2_row;
  assign busy = stage1_valid | stage2_valid;

endmodule
