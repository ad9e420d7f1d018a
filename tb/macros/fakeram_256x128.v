// fakeram_256x128 simulation model

// Reads and writes on the rising edge of clk while ce_in is high. A write
// also reads, and rd_out then shows the word held before the write. An edge
// with ce_in low leaves rd_out unknown, and an enabled edge with an unknown
// we_in or addr_in corrupts the whole array.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     index;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) && (we_in !== 1'b0)) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {128{1'bx}};
        end
      end else if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= {128{1'bx}};
      end
      rd_out <= memory[addr_in];
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {128{1'bx}};
        end
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
