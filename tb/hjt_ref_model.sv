// Hash join table reference model

package hjt_ref_model_pkg;

  localparam int SLOTS = 4;
  localparam int BUCKETS_PER_BANK = 256;
  localparam int MAX_DISTANCE = 15;
  localparam bit [31:0] SEED_RESET = 32'h9E37_79B9;

  // x^32 = x^7 + x^3 + x^2 + 1
  localparam bit [62:0] POLY_TAIL = 63'h8D;

  typedef struct packed {
    bit        valid;
    bit [3:0]  distance;
    bit [31:0] key;
    bit [26:0] row;
  } entry_t;

  class hjt_ref_model;

    int num_banks;
    int num_buckets;
    bit [31:0] seed;

    // A hash bit to invert for odd keys, or -1. It is set only to show that
    // the bench fails; inverting it for every key would only move the whole
    // table by a fixed offset.
    int break_bit;

    entry_t slots[];

    bit [31:0] builds;
    bit [31:0] probes;
    bit [31:0] match_total;
    bit [31:0] dropped;
    bit [31:0] displacements;
    bit [31:0] occupancy;
    bit overflow;

    // Reads of each bank's macros since the last core reset. A clear keeps
    // them, because the keys that it drains still read the table.
    longint unsigned bank_reads[];

    // expected matches, {probe row, build row} to count
    int unsigned expected[longint unsigned];
    int unsigned expected_total;

    function new(int num_banks);
      this.num_banks = num_banks;
      num_buckets = num_banks * BUCKETS_PER_BANK;
      slots = new[num_buckets * SLOTS];
      bank_reads = new[num_banks];
      break_bit = -1;
      reset();
    endfunction

    // Hash and bucket

    function bit [31:0] gf_mul(bit [31:0] a, bit [31:0] b);
      bit [62:0] product;
      product = '0;
      for (int i = 0; i < 32; i++) begin
        if (b[i]) product ^= 63'(a) << i;
      end
      for (int i = 62; i >= 32; i--) begin
        if (product[i]) begin
          product[i] = 1'b0;
          product ^= POLY_TAIL << (i - 32);
        end
      end
      return product[31:0];
    endfunction

    function bit [31:0] hash(bit [31:0] key);
      bit [31:0] h;
      h = gf_mul(seed, key);
      if (break_bit >= 0 && key[0]) h[break_bit] = ~h[break_bit];
      return h;
    endfunction

    function int home(bit [31:0] key);
      bit [63:0] scaled;
      scaled = 64'(hash(key)) * 64'(num_banks * BUCKETS_PER_BANK);
      return int'(scaled >> 32);
    endfunction

    function int bank_of(int global_bucket);
      return global_bucket % num_banks;
    endfunction

    function int bucket_of(int global_bucket);
      return global_bucket / num_banks;
    endfunction

    function int next_bucket(int global_bucket);
      return (global_bucket + 1) % num_buckets;
    endfunction

    // Draw a random key whose home lies in [first, first + count), wrapping
    function bit [31:0] key_near(int first, int count);
      bit [31:0] key;
      int offset;
      forever begin
        key = $urandom;
        offset = (home(key) - first + num_buckets) % num_buckets;
        if (offset < count) return key;
      end
    endfunction

    // Reset and clear

    function void clear();
      foreach (slots[i]) slots[i] = '0;
      builds = 0;
      probes = 0;
      match_total = 0;
      dropped = 0;
      displacements = 0;
      occupancy = 0;
      overflow = 0;
    endfunction

    function void reset();
      clear();
      seed = SEED_RESET;
      foreach (bank_reads[k]) bank_reads[k] = 0;
      flush();
    endfunction

    // Insert

    // Every insert read reserves a read of the next bucket two edges later,
    // and the read reserved by the last bucket of a chain is still made.
    function void chain_end(int bucket);
      bank_reads[bank_of(next_bucket(bucket))]++;
    endfunction

    function void insert(bit [31:0] key, bit [26:0] row);
      entry_t carried;
      entry_t resident;
      int bucket;
      int empty_slot;
      int victim;

      builds++;
      carried = '{valid: 1'b1, distance: 4'd0, key: key, row: row};
      bucket = home(key);

      forever begin
        bank_reads[bank_of(bucket)]++;

        // take the lowest empty slot
        empty_slot = -1;
        for (int s = 0; s < SLOTS; s++) begin
          if (!slots[bucket * SLOTS + s].valid && empty_slot < 0) empty_slot = s;
        end
        if (empty_slot >= 0) begin
          slots[bucket * SLOTS + empty_slot] = carried;
          occupancy++;
          chain_end(bucket);
          return;
        end

        // displace the nearest resident, lowest slot on a tie
        victim = -1;
        for (int s = 0; s < SLOTS; s++) begin
          resident = slots[bucket * SLOTS + s];
          if (resident.distance < carried.distance) begin
            if (victim < 0 || resident.distance < slots[bucket * SLOTS + victim].distance) victim = s;
          end
        end
        if (victim >= 0) begin
          resident = slots[bucket * SLOTS + victim];
          slots[bucket * SLOTS + victim] = carried;
          carried = resident;
          displacements++;
        end

        // move on, or drop at distance 16
        if (carried.distance == 4'(MAX_DISTANCE)) begin
          dropped++;
          overflow = 1'b1;
          chain_end(bucket);
          return;
        end
        carried.distance++;
        bucket = next_bucket(bucket);
      end
    endfunction

    // Probe

    function int probe(bit [31:0] key, bit [26:0] probe_row);
      entry_t resident;
      int bucket;
      int found;
      bit any_empty;
      bit all_nearer;

      probes++;
      found = 0;
      bucket = home(key);

      for (int distance = 0; distance <= MAX_DISTANCE; distance++) begin
        bank_reads[bank_of(bucket)]++;
        any_empty = 1'b0;
        all_nearer = 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
          resident = slots[bucket * SLOTS + s];
          if (!resident.valid) begin
            any_empty = 1'b1;
          end else begin
            if (resident.key == key) begin
              expect_match(probe_row, resident.row);
              found++;
            end
            if (int'(resident.distance) >= distance) all_nearer = 1'b0;
          end
        end
        if (any_empty || all_nearer) break;
        bucket = next_bucket(bucket);
      end

      match_total += 32'(found);
      return found;
    endfunction

    // Scoreboard

    function void expect_match(bit [26:0] probe_row, bit [26:0] build_row);
      longint unsigned pair;
      pair = 64'({probe_row, build_row});
      if (expected.exists(pair)) expected[pair]++;
      else expected[pair] = 1;
      expected_total++;
    endfunction

    // Take one delivered match; returns 0 when none was expected
    function bit take_match(bit [26:0] probe_row, bit [26:0] build_row);
      longint unsigned pair;
      pair = 64'({probe_row, build_row});
      if (!expected.exists(pair)) return 1'b0;
      expected[pair]--;
      if (expected[pair] == 0) expected.delete(pair);
      expected_total--;
      return 1'b1;
    endfunction

    function void flush();
      expected.delete();
      expected_total = 0;
    endfunction

    function string missing_list(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (expected[pair]) begin
        if (shown == limit) break;
        text = {text, $sformatf(" (probe %0d, build %0d) x%0d", pair[53:27], pair[26:0], expected[pair])};
        shown++;
      end
      return text;
    endfunction

  endclass

endpackage
