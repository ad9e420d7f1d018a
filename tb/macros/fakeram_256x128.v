// fakeram_256x128 simulation model

// Counts of every instance, read by the top-level testbench. An instance
// enrols its own hierarchical name at time 0, and the bench zeroes the
// counts in every core reset.
package fakeram_256x128_counts;

  string           instance_name[$];
  longint unsigned enabled[$];
  longint unsigned written[$];
  longint unsigned written_zero[$];
  longint unsigned written_since_zero[$];
  longint unsigned enable_unknown[$];

  function automatic int enrol(string name);
    instance_name.push_back(name);
    enabled.push_back(0);
    written.push_back(0);
    written_zero.push_back(0);
    written_since_zero.push_back(0);
    enable_unknown.push_back(0);
    return instance_name.size() - 1;
  endfunction

  function automatic void restart();
    foreach (instance_name[i]) begin
      enabled[i] = 0;
      written[i] = 0;
      written_zero[i] = 0;
      written_since_zero[i] = 0;
      enable_unknown[i] = 0;
    end
  endfunction

  function automatic void unknown(int index);
    enable_unknown[index]++;
  endfunction

  // An all-zero word restarts the count of the writes after it
  function automatic void access(int index, bit write, bit zero_word);
    enabled[index]++;
    if (write) begin
      written[index]++;
      if (zero_word) begin
        written_zero[index]++;
        written_since_zero[index] = 0;
      end else begin
        written_since_zero[index]++;
      end
    end
  endfunction

endpackage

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
  int         count_index;

  initial count_index = fakeram_256x128_counts::enrol($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      fakeram_256x128_counts::access(count_index, we_in === 1'b1, wd_in === 128'b0);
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
      if (ce_in !== 1'b0) fakeram_256x128_counts::unknown(count_index);
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= {128{1'bx}};
        end
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
