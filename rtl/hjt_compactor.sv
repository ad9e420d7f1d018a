// Match compactor

module hjt_compactor #(
  parameter int NUM_BANKS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [NUM_BANKS*4-1:0]    bank_match_valid,
  input  logic [NUM_BANKS*27-1:0]   bank_probe_row,
  input  logic [NUM_BANKS*4*27-1:0] bank_build_row,
  output logic [NUM_BANKS*4-1:0]    bank_match_take,
  output logic                      staged_valid,
  output logic [127:0]              staged_data,
  input  logic                      staged_ready,
  output logic                      busy
);

  localparam int SLOTS = NUM_BANKS * 4;
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic [BANK_BITS-1:0]   priority_bank;
  logic [NUM_BANKS-1:0]   bank_any;
  logic [NUM_BANKS-1:0]   bank_two;
  logic [SLOTS-1:0]       slot_first;
  logic [SLOTS-1:0]       slot_second;
  logic [NUM_BANKS-1:0]   priority_decoded;
  logic [NUM_BANKS-1:0]   priority_mask;
  logic [2*NUM_BANKS-1:0] search_any;
  logic [2*NUM_BANKS-1:0] search_two;
  logic [2*NUM_BANKS:0]   ahead_one;
  logic [2*NUM_BANKS:0]   ahead_two;
  logic [SLOTS-1:0]       pick_first;
  logic [SLOTS-1:0]       pick_second;
  logic [SLOTS-1:0]       pick;
  logic                   have_first;
  logic                   have_second;
  logic                   load_allowed;
  logic                   load;
  logic [NUM_BANKS-1:0]   bank_of_first;
  logic [NUM_BANKS-1:0]   bank_of_second;
  logic [NUM_BANKS-1:0]   bank_of_last;
  logic [NUM_BANKS-1:0]   bank_left;
  logic                   last_bank_left;
  logic [BANK_BITS-1:0]   last_bank;
  logic [BANK_BITS-1:0]   next_priority_bank;
  logic [53:0]            first_rows;
  logic [53:0]            second_rows;
  logic                   gated_clk;
  logic                   staged_second;
  logic [53:0]            staged_first_rows;
  logic [53:0]            staged_second_rows;

  // Per bank: the lowest two valid slots
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_slots
    logic [3:0] valid;
    assign valid = bank_match_valid[k*4 +: 4];
    assign bank_any[k] = |valid;
    assign bank_two[k] = (valid[0] & (|valid[3:1])) | (valid[1] & (|valid[3:2])) | (valid[2] & valid[3]);
    assign slot_first[k*4 +: 4] = valid & ~{|valid[2:0], |valid[1:0], valid[0], 1'b0};
    assign slot_second[k*4 +: 4] = valid & ~slot_first[k*4 +: 4] &
                                   ~{|(valid[2:0] & ~slot_first[k*4 +: 3]), |(valid[1:0] & ~slot_first[k*4 +: 2]),
                                     valid[0] & ~slot_first[k*4], 1'b0};
  end

  // Search order: the priority bank and those above it, then the rest
  assign priority_decoded = NUM_BANKS'(1) << priority_bank;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_mask
    assign priority_mask[k] = |priority_decoded[k:0];
  end

  assign search_any = {bank_any & ~priority_mask, bank_any & priority_mask};
  assign search_two = {bank_two & ~priority_mask, bank_two & priority_mask};

  // Count the matches ahead of each bank, saturating at two
  assign ahead_one[0] = 1'b0;
  assign ahead_two[0] = 1'b0;

  for (genvar i = 0; i < 2*NUM_BANKS; i++) begin : g_search
    assign ahead_one[i+1] = ahead_one[i] | search_any[i];
    assign ahead_two[i+1] = ahead_two[i] | search_two[i] | (ahead_one[i] & search_any[i]);
  end

  // Pick the first two matches in search order
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_pick
    logic none_ahead;
    logic one_ahead;
    assign none_ahead = priority_mask[k] ? ~ahead_one[k] : ~ahead_one[NUM_BANKS+k];
    assign one_ahead = priority_mask[k] ? ahead_one[k] & ~ahead_two[k] : ahead_one[NUM_BANKS+k] & ~ahead_two[NUM_BANKS+k];
    assign pick_first[k*4 +: 4] = slot_first[k*4 +: 4] & {4{none_ahead}};
    assign pick_second[k*4 +: 4] = (slot_second[k*4 +: 4] & {4{none_ahead}}) | (slot_first[k*4 +: 4] & {4{one_ahead}});
  end

  assign pick = pick_first | pick_second;
  assign have_first = ahead_one[2*NUM_BANKS];
  assign have_second = ahead_two[2*NUM_BANKS];

  // Take only into a free or draining staging register
  assign load_allowed = ~staged_valid | staged_ready;
  assign load = load_allowed & have_first;
  assign bank_match_take = pick & {SLOTS{load_allowed}};

  // Select the rows of both picks
  always_comb begin
    first_rows = '0;
    second_rows = '0;
    for (int i = 0; i < SLOTS; i++) begin
      first_rows = first_rows | ({54{pick_first[i]}} & {bank_probe_row[(i/4)*27 +: 27], bank_build_row[i*27 +: 27]});
      second_rows = second_rows | ({54{pick_second[i]}} & {bank_probe_row[(i/4)*27 +: 27], bank_build_row[i*27 +: 27]});
    end
  end

  // Banks touched and banks left with matches
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    assign bank_of_first[k] = |pick_first[k*4 +: 4];
    assign bank_of_second[k] = |pick_second[k*4 +: 4];
    assign bank_left[k] = |(bank_match_valid[k*4 +: 4] & ~pick[k*4 +: 4]);
  end

  // Keep priority on the last bank taken until it is drained
  // A bank holds at most four matches, so it keeps priority for two words at
  // most. This keeps the two words of one probe back to back.
  assign bank_of_last = have_second ? bank_of_second : bank_of_first;
  assign last_bank_left = |(bank_of_last & bank_left);

  always_comb begin
    last_bank = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      last_bank = last_bank | ({BANK_BITS{bank_of_last[k]}} & BANK_BITS'(k));
    end
  end

  always_comb begin
    if (last_bank_left) begin
      next_priority_bank = last_bank;
    end else if (last_bank == BANK_BITS'(NUM_BANKS - 1)) begin
      next_priority_bank = '0;
    end else begin
      next_priority_bank = last_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_bank <= '0;
    end else if (load) begin
      priority_bank <= next_priority_bank;
    end
  end

  // Staging register
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= load | (staged_valid & ~staged_ready);
    end
  end

  hjt_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    staged_second <= have_second;
    staged_first_rows <= first_rows;
    staged_second_rows <= second_rows;
  end

  // Word layout: valid, nine zero bits, probe row, build row per half
  assign staged_data = {staged_second, 9'b0, staged_second_rows, staged_valid, 9'b0, staged_first_rows};
  assign busy = staged_valid;

endmodule
