// Stream input skid buffer

module hjt_stream_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        accept_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        accepted,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_pop,
  output logic        empty
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        pop;
  logic        head_valid_next;
  logic        skid_valid_next;

  assign accepted = in_valid & in_ready;
  assign pop = out_pop & head_valid;

  // Occupancy after this edge
  assign head_valid_next = (head_valid & ~pop) | skid_valid | accepted;
  assign skid_valid_next = head_valid & ~pop & (skid_valid | accepted);

  // Flags and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= accept_enable & ~skid_valid_next;
    end
  end

  // Refill the head, skid entry first
  // The head and skid data load whenever their entry is free, whether or
  // not a key arrives, to keep in_valid off the enable of 128 flops.
  always_ff @(posedge clk) begin
    if (~head_valid | pop) begin
      head_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign empty = ~head_valid;

endmodule
