// Match output buffer

module hjt_out_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  output logic         match_valid,
  input  logic         match_ready,
  output logic [127:0] match_data,
  output logic         not_full,
  output logic         empty
);

  logic [6:0]  write_address;
  logic [6:0]  head_address;
  logic [6:0]  after_head_address;
  logic [7:0]  stored;
  logic [7:0]  stored_held;
  logic [7:0]  stored_loaded;
  logic [7:0]  stored_next;
  logic        fetched;
  logic        write;
  logic        load_output;
  logic        match_valid_next;
  logic        read;
  logic [6:0]  read_address;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        second_valid;
  logic [53:0] first_rows;
  logic [53:0] second_rows;

  assign write = wr_valid & wr_ready;

  // Move the fetched head into the output register
  assign load_output = fetched & (~match_valid | match_ready);
  assign match_valid_next = fetched | (match_valid & ~match_ready);

  // Read the next entry, or the head again while the output is held
  // The macro's read data does not survive a cycle without a read, so a held
  // head is read again rather than kept in a second register. The count only
  // holds entries written at earlier edges, so an entry is never read on the
  // edge that writes it. match_ready arrives late, so it only selects between
  // values prepared from registers.
  assign read_address = load_output ? after_head_address : head_address;
  assign read = load_output ? (stored > 8'd1) : (stored != 8'd0);

  // Count entries, freeing the head when it enters the output register
  assign stored_held = stored + {7'd0, write};
  assign stored_loaded = stored_held - 8'd1;
  assign stored_next = load_output ? stored_loaded : stored_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      head_address <= '0;
      after_head_address <= 7'd1;
      stored <= '0;
      fetched <= 1'b0;
      match_valid <= 1'b0;
      wr_ready <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (write) begin
        write_address <= write_address + 7'd1;
      end
      if (load_output) begin
        head_address <= after_head_address;
        after_head_address <= after_head_address + 7'd1;
      end
      stored <= stored_next;
      fetched <= read;
      match_valid <= match_valid_next;
      wr_ready <= ~stored_next[7];
      empty <= (stored_next == 8'd0) & ~match_valid_next;
    end
  end

  // Half 0 in the low macro, half 1 in the high one
  hjt_rf_128x64 u_rf_lo (
    .clk     (clk),
    .rd_en   (read),
    .rd_addr (read_address),
    .rd_data (read_low),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (wr_data[63:0])
  );

  hjt_rf_128x64 u_rf_hi (
    .clk     (clk),
    .rd_en   (read),
    .rd_addr (read_address),
    .rd_data (read_high),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (wr_data[127:64])
  );

  // Output register
  // Only the row fields and the half 1 valid bit are held, because half 0 of
  // a word is always valid and the bits between are zero.
  always_ff @(posedge clk) begin
    if (load_output) begin
      second_valid <= read_high[63];
      first_rows <= read_low[53:0];
      second_rows <= read_high[53:0];
    end
  end

  assign match_data = {second_valid, 9'b0, second_rows, match_valid, 9'b0, first_rows};
  assign not_full = wr_ready;

endmodule
