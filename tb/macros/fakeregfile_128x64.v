// fakeregfile_128x64 simulation model

// Two ports on their own clocks. The write port stores the bits of wdata_in
// selected by wmask_in at the rising edge of wclk while wen_in is high. The
// read port loads rdata_out at the rising edge of rclk while ren_in is high
// and leaves it unknown after an edge without ren_in. A read of the address
// that the write port writes on the same edge returns unknown bits in the
// written positions and prints a warning, because that case is not
// characterised and the design must never rely on it.
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] memory [0:127];
  integer    index;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (index = 0; index < 128; index = index + 1) begin
        memory[index] <= {64{1'bx}};
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wclk === 1'b1 && wen_in === 1'b1 && waddr_in === raddr_in) begin
        rdata_out <= memory[raddr_in] ^ (wmask_in & {64{1'bx}});
        $display("warning: fakeregfile_128x64 %m reads address %0d on the edge that writes it, at %0t", raddr_in, $time);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
