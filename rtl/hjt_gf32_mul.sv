// GF(2^32) Mastrovito multiplier

// Bit-parallel polynomial-basis multiplier after Multiplicador em Corpo
// Finito Utilizando Redes Neurais Discretas, section 4.1: an ordinary
// polynomial product of AND terms and XOR sums (4.1.1), then the reduction
// modulo p(x) = x^32 + x^7 + x^3 + x^2 + 1 as fixed XOR sums (4.1.2). The two
// halves are separate so that the caller can register the product between
// them.
module hjt_gf32_mul (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [62:0] product,
  input  logic [62:0] unreduced,
  output logic [31:0] reduced
);

  // Low terms of p(x): x^7 + x^3 + x^2 + 1
  localparam logic [31:0] POLY_LOW = 32'h0000_008D;

  // Residue of x^degree modulo p(x)
  function automatic logic [31:0] residue(input int degree);
    logic [31:0] value;
    value = 32'h0000_0001;
    for (int step = 0; step < degree; step++) begin
      value = {value[30:0], 1'b0} ^ (value[31] ? POLY_LOW : 32'h0);
    end
    return value;
  endfunction

  // Coefficients of x^32 .. x^62 that fold onto bit 'target'
  function automatic logic [30:0] fold_mask(input int target);
    logic [30:0] mask;
    logic [31:0] folded;
    for (int degree = 32; degree < 63; degree++) begin
      folded = residue(degree);
      mask[degree - 32] = folded[target];
    end
    return mask;
  endfunction

  // Ordinary polynomial product
  for (genvar j = 0; j < 63; j++) begin : g_product
    logic [31:0] terms;
    for (genvar i = 0; i < 32; i++) begin : g_term
      if (j - i >= 0 && j - i < 32) begin : g_and
        assign terms[i] = a[i] & b[j - i];
      end else begin : g_none
        assign terms[i] = 1'b0;
      end
    end
    assign product[j] = ^terms;
  end

  // Reduction modulo p(x)
  for (genvar j = 0; j < 32; j++) begin : g_reduce
    localparam logic [30:0] FOLD = fold_mask(j);
    assign reduced[j] = unreduced[j] ^ (^(unreduced[62:32] & FOLD));
  end

endmodule
