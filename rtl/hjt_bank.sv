// Table bank

module hjt_bank #(
  parameter int QUEUE_DEPTH = 32,
  parameter int CONT_DEPTH = 4,
  parameter int WB_DEPTH = 1,
  parameter int MATCH_DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         odd_cycle,

  // Requests from the hash front end
  input  logic         queue_write,
  input  logic         queue_kind,
  input  logic [31:0]  queue_key,
  input  logic [26:0]  queue_row,
  input  logic [7:0]   queue_bucket,
  output logic         queue_full,

  // Ring from the previous bank
  input  logic         ring_in_reserve,
  input  logic [7:0]   ring_in_reserve_bucket,
  input  logic         ring_in_carry,
  input  logic         ring_in_probe,
  input  logic [63:0]  ring_in_entry,
  input  logic [7:0]   ring_in_bucket,
  output logic         ring_in_credit,

  // Ring to the next bank
  output logic         ring_out_reserve,
  output logic [7:0]   ring_out_reserve_bucket,
  output logic         ring_out_carry,
  output logic         ring_out_probe,
  output logic [63:0]  ring_out_entry,
  output logic [7:0]   ring_out_bucket,
  input  logic         ring_out_credit,

  // Probe cap, sweep
  input  logic         probe_issue_allowed,
  output logic         probe_waiting,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  // Match register head, to the compactor
  output logic [3:0]   match_valid,
  output logic [26:0]  match_probe_row,
  output logic [107:0] match_build_row,
  input  logic [3:0]   match_take,

  // Events
  output logic         stored,
  output logic         displaced,
  output logic         dropped,
  output logic         insert_finished,
  output logic         probe_finished,
  output logic         probe_issued_new,
  output logic         idle
);

  localparam int QUEUE_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int CONT_BITS = (CONT_DEPTH > 1) ? $clog2(CONT_DEPTH) : 1;
  localparam int WB_COUNT_BITS = $clog2(WB_DEPTH + 1);
  // The match register keeps the matches of one compare together, in
  // entries of four.
  localparam int MATCH_ENTRIES = MATCH_DEPTH / 4;
  localparam int MATCH_BITS = (MATCH_ENTRIES > 1) ? $clog2(MATCH_ENTRIES) : 1;
  localparam int MATCH_COUNT_BITS = $clog2(MATCH_ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(CONT_DEPTH + 1);

  // Entry fields
  localparam int VALID = 63;
  localparam int DIST_HI = 62;
  localparam int DIST_LO = 59;
  localparam int KEY_HI = 58;
  localparam int KEY_LO = 27;

  // Request queue, stored by field to keep each array within the
  // synthesis memory limit
  logic [7:0]            queue_bucket_mem [QUEUE_DEPTH];
  logic [31:0]           queue_key_mem [QUEUE_DEPTH];
  logic [26:0]           queue_row_mem [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_pop;
  logic [66:0]           queue_front;
  logic                  queue_probes;

  // Continuation entries
  logic [70:0]           cont_mem [CONT_DEPTH];
  logic [CONT_BITS-1:0]  cont_head;
  logic [CONT_BITS-1:0]  cont_tail;
  logic [CONT_BITS:0]    cont_count;
  logic                  cont_pop;
  logic [70:0]           cont_front;
  logic [CREDIT_BITS-1:0] credit;

  // Port
  logic                  even_cycle;
  logic                  probe_room;
  logic                  select_ring;
  logic                  select_write;
  logic                  select_continue;
  logic                  select_insert;
  logic                  select_probe;
  logic                  read_issue;
  logic                  macro_ce;
  logic                  macro_we;
  logic [7:0]            macro_addr;
  logic [255:0]          macro_wdata;
  logic [255:0]          macro_rdata;

  // Read stage, loaded at the read edge
  logic                  reserve_valid;
  logic [7:0]            reserve_bucket;
  logic                  read_valid;
  logic                  read_probe;
  logic [7:0]            read_bucket;
  logic [63:0]           stage_entry;
  logic                  carried_clk;

  // Decide stage, loaded one edge after the read
  logic                  decide_valid;
  logic                  decide_probe;
  logic [7:0]            decide_bucket;
  logic [63:0]           decide_entry;
  logic [255:0]          read_register;
  logic [255:0]          read_data;
  logic                  read_clk;

  // Write buffer, oldest entry first
  logic [7:0]             wb_bucket [WB_DEPTH];
  logic [255:0]           wb_data [WB_DEPTH];
  logic [WB_COUNT_BITS-1:0] wb_count;
  logic                   wb_push;
  logic                   wb_pop;
  logic                   wb_clk;
  logic [7:0]             wb_bucket_next [WB_DEPTH];
  logic [WB_DEPTH-1:0]    wb_valid_next;
  logic [WB_DEPTH-1:0]    hit_ring;
  logic [WB_DEPTH-1:0]    hit_continue;
  logic [WB_DEPTH-1:0]    hit_queue;
  logic [WB_DEPTH-1:0]    hit_next;
  logic [WB_DEPTH-1:0]    bypass_hit;
  logic [WB_DEPTH-1:0]    bypass_hit_fields;
  logic [WB_DEPTH-1:0]    bypass_hit_keys;
  logic [255:0]           compare_data;

  // Compare, in the read stage
  logic [63:0]           stage_slot [4];
  logic [3:0]            stage_valid;
  logic [3:0]            stage_nearer;
  logic [3:0]            stage_match;
  logic [3:0]            empty_pick;
  logic [3:0]            victim_pick;
  logic                  any_empty;
  logic [3:0]            entry_distance;
  logic [3:0]            slot_distance [4];
  logic [3:0]            below [4];
  logic                  stage_displace;

  // Decide, one edge later
  logic [63:0]           slot [4];
  logic [3:0]            decide_write;
  logic [3:0]            decide_victim;
  logic [3:0]            decide_match;
  logic                  decide_empty;
  logic                  decide_displace;
  logic                  decide_stops;
  logic                  decide_continues;
  logic                  decide_drop;
  logic [3:0]            carried_distance;
  logic                  decide_insert;
  logic                  decide_probe_valid;
  logic [58:0]           next_carried;
  logic [255:0]          decided_bucket;

  // Match register
  logic [3:0]            match_bits [MATCH_ENTRIES];
  logic [26:0]           match_probe [MATCH_ENTRIES];
  logic [107:0]          match_build [MATCH_ENTRIES];
  logic [MATCH_BITS-1:0] match_head;
  logic [MATCH_BITS-1:0] match_tail;
  logic [MATCH_COUNT_BITS-1:0] match_count;
  logic [MATCH_BITS-1:0] match_after_head;
  logic [3:0]            head_bits;
  logic [3:0]            after_head_bits;
  logic [3:0]            match_left;
  logic                  match_push;
  logic                  match_pop;
  logic [1:0]            probes_in_flight;

  // Request queue

  // Read every array by a one-hot select, because the depths need not be
  // powers of two and a pointer past the end must read as zero.
  always_comb begin
    queue_front = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_front = queue_front | ({67{queue_head == QUEUE_BITS'(i)}}
                                   & {queue_bucket_mem[i], queue_key_mem[i], queue_row_mem[i]});
    end
  end

  // A queue holds one kind at a time, because the ordering unit never passes
  // an insert and a probe together, so the head's kind is the kind last
  // written. It comes from a flop to keep the head mux off the chip enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_probes <= 1'b0;
    end else if (queue_write) begin
      queue_probes <= queue_kind;
    end
  end

  // Load the tail entry whenever it is free, so that the late queue_write
  // moves only the pointer and not the enables of the whole entry.
  always_ff @(posedge clk) begin
    if (~queue_full) begin
      queue_bucket_mem[queue_tail] <= queue_bucket;
      queue_key_mem[queue_tail] <= queue_key;
      queue_row_mem[queue_tail] <= queue_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      if (queue_write) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_write) - (QUEUE_BITS+1)'(queue_pop);
      if (queue_write & ~queue_pop) begin
        queue_full <= queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH - 1);
      end else if (queue_pop & ~queue_write) begin
        queue_full <= 1'b0;
      end
    end
  end

  // Continuation entries and credits

  always_comb begin
    cont_front = '0;
    for (int i = 0; i < CONT_DEPTH; i++) begin
      cont_front = cont_front | ({71{cont_head == CONT_BITS'(i)}} & cont_mem[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (cont_count != (CONT_BITS+1)'(CONT_DEPTH)) begin
      cont_mem[cont_tail] <= {ring_in_bucket, ring_in_entry[DIST_HI:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cont_head <= '0;
      cont_tail <= '0;
      cont_count <= '0;
    end else begin
      if (cont_pop) begin
        cont_head <= (cont_head == CONT_BITS'(CONT_DEPTH - 1)) ? '0 : cont_head + 1'b1;
      end
      if (ring_in_probe) begin
        cont_tail <= (cont_tail == CONT_BITS'(CONT_DEPTH - 1)) ? '0 : cont_tail + 1'b1;
      end
      cont_count <= cont_count + (CONT_BITS+1)'(ring_in_probe) - (CONT_BITS+1)'(cont_pop);
    end
  end

  // Take a credit at every probe issue; get it back when the probe stops
  // here or leaves the next bank's entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDIT_BITS'(CONT_DEPTH);
    end else begin
      credit <= credit
                - CREDIT_BITS'(select_continue | select_probe)
                + CREDIT_BITS'(decide_probe_valid & decide_stops)
                + CREDIT_BITS'(ring_out_credit);
    end
  end

  assign ring_in_credit = cont_pop;

  // Port schedule

  assign even_cycle = ~odd_cycle;
  assign probes_in_flight = 2'(read_valid & read_probe) + 2'(decide_valid & decide_probe);
  // Count every entry held and every compare to come, this one included, as
  // four matches, so that no compare finds the match register full.
  assign probe_room = (credit != '0)
                      & ((MATCH_COUNT_BITS+1)'(match_count) + (MATCH_COUNT_BITS+1)'(probes_in_flight)
                         < (MATCH_COUNT_BITS+1)'(MATCH_ENTRIES));

  // A sweep runs only while the bank is empty, so it needs no place in the
  // selects and overrides the macro pins alone.
  assign select_ring = even_cycle & reserve_valid;
  assign select_write = odd_cycle & (wb_count != '0);
  assign select_continue = ~select_ring & ~select_write & (cont_count != '0) & probe_room;
  assign select_insert = ~select_ring & even_cycle & (cont_count == '0)
                         & (queue_count != '0) & ~queue_probes;
  assign select_probe = ~select_ring & ~select_write & (cont_count == '0)
                        & (queue_count != '0) & queue_probes & probe_room & probe_issue_allowed;

  assign queue_pop = select_insert | select_probe;
  assign cont_pop = select_continue;
  assign read_issue = select_ring | select_continue | select_insert | select_probe;
  assign probe_issued_new = select_probe;
  assign probe_waiting = (queue_count != '0) & queue_probes & (cont_count == '0);

  // The reserved ring read is made even when the chain ended at the
  // previous bank, to keep the chip enable off the decide path.
  assign macro_ce = sweep_active | select_write | read_issue;
  assign macro_we = sweep_active | select_write;

  always_comb begin
    if (sweep_active) begin
      macro_addr = sweep_addr;
    end else if (select_ring) begin
      macro_addr = reserve_bucket;
    end else if (select_write) begin
      macro_addr = wb_bucket[0];
    end else if (select_continue) begin
      macro_addr = cont_front[70:63];
    end else begin
      macro_addr = queue_front[66:59];
    end
  end

  assign macro_wdata = sweep_active ? '0 : wb_data[0];

  hjt_sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[127:0]),
    .rdata (macro_rdata[127:0])
  );

  hjt_sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[255:128]),
    .rdata (macro_rdata[255:128])
  );

  // Read stage

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      reserve_valid <= ring_in_reserve;
      read_valid <= select_ring ? ring_in_carry : (select_continue | select_insert | select_probe);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_reserve) begin
      reserve_bucket <= ring_in_reserve_bucket;
    end
  end

  // Load the request beside its read
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_probe <= select_continue | select_probe;
      read_bucket <= macro_addr;
    end
  end

  // Carried-entry register, which also takes the request of a queue or
  // continuation read
  hjt_clock_gate u_carried_gate (
    .clk         (clk),
    .enable      (read_issue | reset),
    .test_enable (scan_en),
    .gated_clk   (carried_clk)
  );

  always_ff @(posedge carried_clk) begin
    if (select_ring) begin
      stage_entry <= ring_in_entry;
    end else if (select_continue) begin
      stage_entry <= {1'b1, cont_front[62:0]};
    end else begin
      stage_entry <= {1'b1, 4'd0, queue_front[58:0]};
    end
  end

  assign ring_out_reserve = read_valid & ~read_probe;
  assign ring_out_reserve_bucket = read_bucket;

  // Read register with the write-buffer bypass

  // Take the newest write-buffer entry of the same bucket, because the
  // macro has not been written with it yet. The bucket compare is made
  // against the buffer as it will be after the read edge and registered
  // with the read, to keep it off the compare path.
  always_comb begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_push && (WB_COUNT_BITS'(i) == wb_count - WB_COUNT_BITS'(wb_pop))) begin
        wb_bucket_next[i] = decide_bucket;
        wb_valid_next[i] = 1'b1;
      end else if (wb_pop) begin
        wb_bucket_next[i] = wb_bucket[(i + 1) % WB_DEPTH];
        wb_valid_next[i] = (i + 1 < WB_DEPTH) && (WB_COUNT_BITS'(i + 1) < wb_count);
      end else begin
        wb_bucket_next[i] = wb_bucket[i];
        wb_valid_next[i] = WB_COUNT_BITS'(i) < wb_count;
      end
    end
  end

  // Compare against every read address at once and pick the result with
  // the port select, so that the compare does not follow the address mux.
  for (genvar i = 0; i < WB_DEPTH; i++) begin : g_hit
    assign hit_ring[i] = wb_valid_next[i] & (wb_bucket_next[i] == reserve_bucket);
    assign hit_continue[i] = wb_valid_next[i] & (wb_bucket_next[i] == cont_front[70:63]);
    assign hit_queue[i] = wb_valid_next[i] & (wb_bucket_next[i] == queue_front[66:59]);
    assign hit_next[i] = select_ring ? hit_ring[i] : (select_continue ? hit_continue[i] : hit_queue[i]);
  end

  // Keep separate copies of the hit for the distance fields and the keys,
  // which start the compares, away from the 256-bit read register mux.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      bypass_hit <= hit_next;
      bypass_hit_fields <= hit_next;
      bypass_hit_keys <= hit_next;
    end
  end

  always_comb begin
    read_data = macro_rdata;
    compare_data = macro_rdata;
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (bypass_hit[i]) begin
        read_data = wb_data[i];
      end
      for (int s = 0; s < 4; s++) begin
        if (bypass_hit_fields[i]) begin
          compare_data[s*64 + DIST_LO +: 5] = wb_data[i][s*64 + DIST_LO +: 5];
        end
        if (bypass_hit_keys[i]) begin
          compare_data[s*64 + KEY_LO +: 32] = wb_data[i][s*64 + KEY_LO +: 32];
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      compare_data[s*64 +: KEY_LO] = read_data[s*64 +: KEY_LO];
    end
  end

  // Compare

  // The compares run in the read cycle, where the macro leaves most of the
  // period free, and are registered beside the read register. The decide
  // cycle is then left with the write mux and the ring.
  for (genvar s = 0; s < 4; s++) begin : g_compare
    assign stage_slot[s] = compare_data[s*64 +: 64];
    assign stage_valid[s] = stage_slot[s][VALID];
    assign stage_nearer[s] = stage_slot[s][DIST_HI:DIST_LO] < stage_entry[DIST_HI:DIST_LO];
    assign stage_match[s] = stage_valid[s] & (stage_slot[s][KEY_HI:KEY_LO] == stage_entry[KEY_HI:KEY_LO]);
  end

  assign entry_distance = stage_entry[DIST_HI:DIST_LO];
  assign any_empty = ~&stage_valid;

  // Lowest empty slot
  assign empty_pick[0] = ~stage_valid[0];
  assign empty_pick[1] = stage_valid[0] & ~stage_valid[1];
  assign empty_pick[2] = &stage_valid[1:0] & ~stage_valid[2];
  assign empty_pick[3] = &stage_valid[2:0] & ~stage_valid[3];

  // Smallest resident distance, lowest slot on a tie
  // All pairwise compares run side by side, so that the victim and the
  // displacement are each one gate away from them.
  for (genvar s = 0; s < 4; s++) begin : g_distance
    assign slot_distance[s] = stage_slot[s][DIST_HI:DIST_LO];
    for (genvar t = 0; t < 4; t++) begin : g_pair
      if (t < s) begin : g_lower
        assign below[s][t] = slot_distance[s] < slot_distance[t];
      end else if (t > s) begin : g_higher
        assign below[s][t] = slot_distance[s] <= slot_distance[t];
      end else begin : g_self
        assign below[s][t] = 1'b1;
      end
    end
    assign victim_pick[s] = &below[s];
  end

  // Rule 2, displace the nearest resident
  assign stage_displace = ~read_probe & ~any_empty & (|(victim_pick & stage_nearer));

  hjt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_register <= read_data;
    decide_probe <= read_probe;
    decide_bucket <= read_bucket;
    decide_entry <= stage_entry;
    decide_write <= any_empty ? empty_pick : (stage_displace ? victim_pick : 4'b0000);
    decide_victim <= stage_displace ? victim_pick : 4'b0000;
    decide_match <= stage_match;
    decide_empty <= any_empty;
    decide_displace <= stage_displace;
    decide_stops <= any_empty | (&stage_nearer) | (entry_distance == 4'd15);
    decide_continues <= ~any_empty & (stage_displace | (entry_distance != 4'd15));
    decide_drop <= ~any_empty & ~stage_displace & (entry_distance == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  // Decide

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot[s] = read_register[s*64 +: 64];
    assign decided_bucket[s*64 +: 64] = decide_write[s] ? decide_entry : slot[s];
  end

  assign decide_insert = decide_valid & ~decide_probe;
  assign decide_probe_valid = decide_valid & decide_probe;

  // A displaced resident is nearer than the carried entry, so its distance
  // is below 15 and the increment never wraps on a continuing chain.
  always_comb begin
    next_carried = decide_displace ? '0 : decide_entry[KEY_HI:0];
    carried_distance = decide_displace ? 4'd0 : decide_entry[DIST_HI:DIST_LO];
    for (int s = 0; s < 4; s++) begin
      next_carried = next_carried | ({59{decide_victim[s]}} & slot[s][KEY_HI:0]);
      carried_distance = carried_distance | ({4{decide_victim[s]}} & slot[s][DIST_HI:DIST_LO]);
    end
  end

  // Ring out: carried entry or continuing probe, distance plus one
  assign ring_out_carry = decide_insert & decide_continues;
  assign ring_out_probe = decide_probe_valid & ~decide_stops;
  assign ring_out_entry = {1'b1, carried_distance + 4'd1, next_carried};
  assign ring_out_bucket = decide_bucket;

  // Write buffer

  assign wb_push = decide_insert & (decide_empty | decide_displace);
  assign wb_pop = select_write;

  hjt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wb_push | wb_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_push && (WB_COUNT_BITS'(i) == wb_count - WB_COUNT_BITS'(wb_pop))) begin
        wb_bucket[i] <= decide_bucket;
        wb_data[i] <= decided_bucket;
      end else if (wb_pop && (i + 1 < WB_DEPTH)) begin
        wb_bucket[i] <= wb_bucket[(i + 1) % WB_DEPTH];
        wb_data[i] <= wb_data[(i + 1) % WB_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_count <= '0;
    end else begin
      wb_count <= wb_count + WB_COUNT_BITS'(wb_push) - WB_COUNT_BITS'(wb_pop);
    end
  end

  // Match register

  // The valid bits of the head entry have their own register, so that the
  // compactor reads them straight from flops and its take moves only the
  // head pointer and these four bits.
  assign match_after_head = (match_head == MATCH_BITS'(MATCH_ENTRIES - 1)) ? '0 : match_head + 1'b1;
  assign match_left = head_bits & ~match_take;
  assign match_push = decide_probe_valid & (|decide_match);
  assign match_pop = (match_count != '0) & (match_left == 4'b0000);

  always_ff @(posedge clk) begin
    if (reset) begin
      match_head <= '0;
      match_tail <= '0;
      match_count <= '0;
      head_bits <= 4'b0000;
    end else begin
      if (match_pop) begin
        match_head <= match_after_head;
      end
      if (match_push) begin
        match_tail <= (match_tail == MATCH_BITS'(MATCH_ENTRIES - 1)) ? '0 : match_tail + 1'b1;
      end
      match_count <= match_count + MATCH_COUNT_BITS'(match_push) - MATCH_COUNT_BITS'(match_pop);
      if ((match_count == '0) || (match_pop && (match_count == MATCH_COUNT_BITS'(1)))) begin
        head_bits <= match_push ? decide_match : 4'b0000;
      end else if (match_pop) begin
        head_bits <= after_head_bits;
      end else begin
        head_bits <= match_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_push) begin
      match_bits[match_tail] <= decide_match;
      match_probe[match_tail] <= decide_entry[26:0];
      match_build[match_tail] <= {slot[3][26:0], slot[2][26:0], slot[1][26:0], slot[0][26:0]};
    end
  end

  always_comb begin
    after_head_bits = '0;
    match_probe_row = '0;
    match_build_row = '0;
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      after_head_bits = after_head_bits | ({4{match_after_head == MATCH_BITS'(i)}} & match_bits[i]);
      match_probe_row = match_probe_row | ({27{match_head == MATCH_BITS'(i)}} & match_probe[i]);
      match_build_row = match_build_row | ({108{match_head == MATCH_BITS'(i)}} & match_build[i]);
    end
  end

  assign match_valid = head_bits;

  // Events

  assign stored = decide_insert & decide_empty;
  assign displaced = decide_insert & decide_displace;
  assign dropped = decide_insert & decide_drop;
  assign insert_finished = decide_insert & ~decide_continues;
  assign probe_finished = decide_probe_valid & decide_stops;

  // A pending write-back counts as work, so that a sweep never starts ahead
  // of the last write of a chain.
  assign idle = (queue_count == '0) & (cont_count == '0) & ~reserve_valid & ~read_valid
                & ~decide_valid & (wb_count == '0);

  // Checks

  property write_buffer_room;
    @(posedge clk) disable iff (reset !== 1'b0)
      wb_push & ~wb_pop |-> wb_count < WB_COUNT_BITS'(WB_DEPTH);
  endproperty
  assert property (write_buffer_room);

  property credit_in_range;
    @(posedge clk) disable iff (reset !== 1'b0)
      credit <= CREDIT_BITS'(CONT_DEPTH);
  endproperty
  assert property (credit_in_range);

  property credit_taken_only_when_held;
    @(posedge clk) disable iff (reset !== 1'b0)
      (select_continue | select_probe) |-> credit != '0;
  endproperty
  assert property (credit_taken_only_when_held);

  property continuation_room;
    @(posedge clk) disable iff (reset !== 1'b0)
      ring_in_probe & ~cont_pop |-> cont_count < (CONT_BITS+1)'(CONT_DEPTH);
  endproperty
  assert property (continuation_room);

  property match_room;
    @(posedge clk) disable iff (reset !== 1'b0)
      match_push & ~match_pop |-> match_count < MATCH_COUNT_BITS'(MATCH_ENTRIES);
  endproperty
  assert property (match_room);

  property carry_has_reserved_read;
    @(posedge clk) disable iff (reset !== 1'b0)
      ring_in_carry |-> select_ring;
  endproperty
  assert property (carry_has_reserved_read);

  property no_insert_beside_probe;
    @(posedge clk) disable iff (reset !== 1'b0)
      (select_continue | select_probe | (decide_valid & decide_probe))
        |-> ~reserve_valid & ~(read_valid & ~read_probe) & ~(decide_valid & ~decide_probe);
  endproperty
  assert property (no_insert_beside_probe);

  property sweep_finds_bank_empty;
    @(posedge clk) disable iff (reset !== 1'b0)
      sweep_active |-> idle & ~read_issue;
  endproperty
  assert property (sweep_finds_bank_empty);

  property queue_holds_one_kind;
    @(posedge clk) disable iff (reset !== 1'b0)
      queue_write & (queue_count != '0) |-> queue_kind == queue_probes;
  endproperty
  assert property (queue_holds_one_kind);

  property queue_write_has_room;
    @(posedge clk) disable iff (reset !== 1'b0)
      queue_write |-> ~queue_full;
  endproperty
  assert property (queue_write_has_room);

endmodule
