// Ordering unit

module hjt_order #(
  parameter int NUM_BANKS = 4,
  parameter int QUEUE_DEPTH = 32,
  parameter int CONT_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  // Stream inputs
  input  logic                 build_accepted,
  input  logic                 probe_accepted,
  input  logic                 build_head_valid,
  input  logic [58:0]          build_head_data,
  input  logic                 probe_head_valid,
  input  logic [58:0]          probe_head_data,
  input  logic                 build_empty,
  input  logic                 probe_empty,
  output logic                 build_pop,
  output logic                 probe_pop,

  // Hash front end
  input  logic                 hash_stall,
  input  logic                 hash_busy,
  output logic                 pass_valid,
  output logic                 pass_kind,
  output logic [31:0]          pass_key,
  output logic [26:0]          pass_row,

  // Banks
  input  logic [NUM_BANKS-1:0] bank_insert_finished,
  input  logic [NUM_BANKS-1:0] bank_probe_finished,
  input  logic [NUM_BANKS-1:0] bank_probe_issued,
  input  logic [NUM_BANKS-1:0] bank_idle,
  input  logic [NUM_BANKS-1:0] bank_probe_waiting,
  output logic [NUM_BANKS-1:0] probe_issue_allowed,

  output logic                 slice_idle
);

  localparam int PROBE_CAP = NUM_BANKS * CONT_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(NUM_BANKS * (QUEUE_DEPTH + CONT_DEPTH + 4) + 8);
  localparam int BANK_COUNT_BITS = $clog2(NUM_BANKS + 1);
  localparam int BANK_BITS = (NUM_BANKS > 1) ? $clog2(NUM_BANKS) : 1;
  localparam logic BUILD = 1'b0;
  localparam logic PROBE = 1'b1;

  logic [3:0]            order_kind;
  logic [2:0]            order_count;
  logic [3:0]            order_kind_next;
  logic [2:0]            order_count_popped;
  logic                  head_kind;
  logic                  build_bar;
  logic                  build_allowed;
  logic                  probe_allowed;
  logic [COUNT_BITS-1:0] inserts_in_flight;
  logic [COUNT_BITS-1:0] probes_in_flight;
  logic [COUNT_BITS-1:0] probes_issued;
  logic [COUNT_BITS-1:0] probes_issued_next;
  logic [BANK_COUNT_BITS-1:0] inserts_finishing;
  logic [BANK_COUNT_BITS-1:0] probes_finishing;
  logic [BANK_COUNT_BITS-1:0] probes_starting;
  logic [COUNT_BITS-1:0] cap_room;
  logic [NUM_BANKS-1:0]  grant;
  logic [BANK_BITS-1:0]  grant_turn;

  // Acceptance order, one kind bit per key in the stream buffers

  assign head_kind = order_kind[0];

  always_comb begin
    order_kind_next = pass_valid ? {1'b0, order_kind[3:1]} : order_kind;
    order_count_popped = order_count - 3'(pass_valid);
    for (int i = 0; i < 4; i++) begin
      if (build_accepted && (3'(i) == order_count_popped)) begin
        order_kind_next[i] = BUILD;
      end
      if (probe_accepted && (3'(i) == order_count_popped + 3'(build_accepted))) begin
        order_kind_next[i] = PROBE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_kind <= '0;
      order_count <= '0;
    end else begin
      order_kind <= order_kind_next;
      order_count <= order_count_popped + 3'(build_accepted) + 3'(probe_accepted);
    end
  end

  // Arbiter

  // Pass the oldest key only. A barred build holds back every later key,
  // because a probe passed around it would miss that build.
  assign build_allowed = ~build_bar & (probes_in_flight == '0);
  assign probe_allowed = inserts_in_flight == '0;
  assign pass_valid = (order_count != '0) & ~hash_stall
                      & ((head_kind == BUILD) ? build_allowed : probe_allowed);
  assign pass_kind = head_kind;
  assign build_pop = pass_valid & (head_kind == BUILD);
  assign probe_pop = pass_valid & (head_kind == PROBE);
  assign pass_key = (head_kind == PROBE) ? probe_head_data[31:0] : build_head_data[31:0];
  assign pass_row = (head_kind == PROBE) ? probe_head_data[58:32] : build_head_data[58:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      build_bar <= 1'b0;
    end else begin
      build_bar <= build_pop;
    end
  end

  // Counts in flight

  always_comb begin
    inserts_finishing = '0;
    probes_finishing = '0;
    probes_starting = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      inserts_finishing = inserts_finishing + BANK_COUNT_BITS'(bank_insert_finished[k]);
      probes_finishing = probes_finishing + BANK_COUNT_BITS'(bank_probe_finished[k]);
      probes_starting = probes_starting + BANK_COUNT_BITS'(bank_probe_issued[k]);
    end
  end

  assign probes_issued_next = probes_issued + COUNT_BITS'(probes_starting) - COUNT_BITS'(probes_finishing);

  always_ff @(posedge clk) begin
    if (reset) begin
      inserts_in_flight <= '0;
      probes_in_flight <= '0;
      probes_issued <= '0;
    end else begin
      inserts_in_flight <= inserts_in_flight + COUNT_BITS'(build_pop) - COUNT_BITS'(inserts_finishing);
      probes_in_flight <= probes_in_flight + COUNT_BITS'(probe_pop) - COUNT_BITS'(probes_finishing);
      probes_issued <= probes_issued_next;
    end
  end

  // Grant new probes to each bank separately, so that the issues of one edge
  // together stay within the cap. Banks with a new probe waiting come first,
  // each group in an order that rotates every edge.
  assign cap_room = (probes_issued_next < COUNT_BITS'(PROBE_CAP))
                    ? COUNT_BITS'(PROBE_CAP) - probes_issued_next : '0;

  always_comb begin
    int unsigned ahead;
    logic [BANK_BITS-1:0] bank;
    grant = '0;
    ahead = 0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      bank = BANK_BITS'((int'(grant_turn) + i) % NUM_BANKS);
      if (bank_probe_waiting[bank]) begin
        grant[bank] = COUNT_BITS'(ahead) < cap_room;
        ahead = ahead + 1;
      end
    end
    for (int i = 0; i < NUM_BANKS; i++) begin
      bank = BANK_BITS'((int'(grant_turn) + i) % NUM_BANKS);
      if (!bank_probe_waiting[bank]) begin
        grant[bank] = COUNT_BITS'(ahead) < cap_room;
        ahead = ahead + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_issue_allowed <= '0;
      grant_turn <= '0;
    end else begin
      probe_issue_allowed <= grant;
      grant_turn <= (grant_turn == BANK_BITS'(NUM_BANKS - 1)) ? '0 : grant_turn + 1'b1;
    end
  end

  assign slice_idle = build_empty & probe_empty & ~hash_busy & (&bank_idle)
                      & (inserts_in_flight == '0) & (probes_in_flight == '0);

  // Checks

  property head_kind_matches_buffer;
    @(posedge clk) disable iff (reset !== 1'b0)
      (order_count != '0) |-> ((head_kind == BUILD) ? build_head_valid : probe_head_valid);
  endproperty
  assert property (head_kind_matches_buffer);

  property order_within_buffers;
    @(posedge clk) disable iff (reset !== 1'b0)
      order_count <= 3'd4;
  endproperty
  assert property (order_within_buffers);

  property inserts_do_not_underflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      COUNT_BITS'(inserts_finishing) <= inserts_in_flight;
  endproperty
  assert property (inserts_do_not_underflow);

  property probes_do_not_underflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      (COUNT_BITS'(probes_finishing) <= probes_in_flight)
      & (COUNT_BITS'(probes_finishing) <= probes_issued + COUNT_BITS'(probes_starting));
  endproperty
  assert property (probes_do_not_underflow);

  property probe_cap_holds;
    @(posedge clk) disable iff (reset !== 1'b0)
      probes_issued <= COUNT_BITS'(PROBE_CAP);
  endproperty
  assert property (probe_cap_holds);

  property kinds_never_mix;
    @(posedge clk) disable iff (reset !== 1'b0)
      ~((inserts_in_flight != '0) & (probes_in_flight != '0));
  endproperty
  assert property (kinds_never_mix);

endmodule
