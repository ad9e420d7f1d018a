// fakeregfile_128x64 simulation model

// Counts of every instance, read by the top-level testbench. An instance
// enrols its own hierarchical name at time 0, and the bench zeroes the
// counts in every core reset.
package fakeregfile_128x64_counts;

  string           instance_name[$];
  longint unsigned read[$];
  longint unsigned written[$];
  longint unsigned enable_unknown[$];

  function automatic int enrol(string name);
    instance_name.push_back(name);
    read.push_back(0);
    written.push_back(0);
    enable_unknown.push_back(0);
    return instance_name.size() - 1;
  endfunction

  function automatic void restart();
    foreach (instance_name[i]) begin
      read[i] = 0;
      written[i] = 0;
      enable_unknown[i] = 0;
    end
  endfunction

  function automatic void access(int index, bit write, logic enable);
    if (enable === 1'b1) begin
      if (write) written[index]++;
      else read[index]++;
    end else if (enable !== 1'b0) begin
      enable_unknown[index]++;
    end
  endfunction

endpackage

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
  int        count_index;

  initial count_index = fakeregfile_128x64_counts::enrol($sformatf("%m"));

  // Write port
  always @(posedge wclk) begin
    fakeregfile_128x64_counts::access(count_index, 1'b1, wen_in);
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
    fakeregfile_128x64_counts::access(count_index, 1'b0, ren_in);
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
