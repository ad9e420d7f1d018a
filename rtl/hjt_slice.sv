// Hash join table slice

module hjt_slice #(
  parameter int NUM_BANKS = 4,
  parameter int SCAN_CHAINS = 27
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axil_clk,
  input  logic                   axil_rst_n,

  input  logic                   build_valid,
  output logic                   build_ready,
  input  logic [63:0]            build_data,
  input  logic                   probe_valid,
  output logic                   probe_ready,
  input  logic [63:0]            probe_data,
  output logic                   match_valid,
  input  logic                   match_ready,
  output logic [127:0]           match_data,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic [2:0]             s_axil_awprot,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  input  logic [2:0]             s_axil_arprot,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // Sizes from the cycle model; WB_DEPTH from the pipeline model
  localparam int QUEUE_DEPTH = (NUM_BANKS == 3) ? 94 : ((NUM_BANKS == 4) ? 67 : 48);
  localparam int CONT_DEPTH = (NUM_BANKS == 3) ? 4 : 3;
  localparam int MATCH_DEPTH = (NUM_BANKS == 5) ? 8 : 12;
  localparam int WB_DEPTH = 1;

  logic                   core_reset;
  logic                   axil_reset;

  // Register block
  logic                   req_toggle;
  logic                   req_write;
  logic [11:0]            req_addr;
  logic [31:0]            req_wdata;
  logic [3:0]             req_wstrb;
  logic                   ack_toggle;
  logic [31:0]            ack_rdata;
  logic                   ack_error;
  logic [31:0]            seed;
  logic                   accept_enable;
  // verilator lint_off UNUSEDSIGNAL
  logic                   clearing;
  // verilator lint_on UNUSEDSIGNAL
  logic                   sweep_active;
  logic [7:0]             sweep_addr;
  logic                   slice_idle;
  logic [1:0]             matches_written;

  // Stream inputs
  logic                   build_accepted;
  logic                   build_head_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]            build_head_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                   build_pop;
  logic                   build_empty;
  logic                   probe_accepted;
  logic                   probe_head_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]            probe_head_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                   probe_pop;
  logic                   probe_empty;

  // Ordering unit and hash
  logic                   pass_valid;
  logic                   pass_kind;
  logic [31:0]            pass_key;
  logic [26:0]            pass_row;
  logic [NUM_BANKS-1:0]   probe_issue_allowed;
  logic [NUM_BANKS-1:0]   bank_probe_waiting;
  logic                   hash_stall;
  logic                   hash_valid;
  logic                   hash_kind;
  logic [31:0]            hash_key;
  logic [26:0]            hash_row;
  logic [BANK_BITS-1:0]   hash_bank;
  logic [7:0]             hash_bucket;
  logic                   hash_busy;

  // Banks
  logic                   odd_cycle;
  logic [NUM_BANKS-1:0]   queue_write;
  logic [NUM_BANKS-1:0]   queue_full;
  logic [NUM_BANKS-1:0]   ring_reserve;
  logic [NUM_BANKS*8-1:0] ring_reserve_bucket;
  logic [NUM_BANKS-1:0]   ring_carry;
  logic [NUM_BANKS-1:0]   ring_probe;
  logic [NUM_BANKS*64-1:0] ring_entry;
  logic [NUM_BANKS*8-1:0] ring_bucket;
  logic [NUM_BANKS-1:0]   ring_credit;
  logic [NUM_BANKS-1:0]   bank_stored;
  logic [NUM_BANKS-1:0]   bank_displaced;
  logic [NUM_BANKS-1:0]   bank_dropped;
  logic [NUM_BANKS-1:0]   bank_insert_finished;
  logic [NUM_BANKS-1:0]   bank_probe_finished;
  logic [NUM_BANKS-1:0]   bank_probe_issued;
  logic [NUM_BANKS-1:0]   bank_idle;

  // Compactor and output buffer
  logic [NUM_BANKS*4-1:0]    bank_match_valid;
  logic [NUM_BANKS*27-1:0]   bank_probe_row;
  logic [NUM_BANKS*4*27-1:0] bank_build_row;
  logic [NUM_BANKS*4-1:0]    bank_match_take;
  logic                      staged_valid;
  logic [127:0]              staged_data;
  logic                      staged_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic                      compactor_busy;
  logic                      out_not_full;
  logic                      out_empty;
  // verilator lint_on UNUSEDSIGNAL

  // Registers and clock crossing

  hjt_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .axil_reset     (axil_reset),
    .core_reset     (core_reset),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  // Count the valid halves of each word written into the output buffer
  assign matches_written = (staged_valid & staged_ready) ? (staged_data[127] ? 2'd2 : 2'd1) : 2'd0;

  hjt_csr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .axil_reset      (axil_reset),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .seed            (seed),
    .accept_enable   (accept_enable),
    .clearing        (clearing),
    .sweep_active    (sweep_active),
    .sweep_addr      (sweep_addr),
    .slice_idle      (slice_idle),
    .build_accepted  (build_accepted),
    .probe_accepted  (probe_accepted),
    .matches_written (matches_written),
    .bank_stored     (bank_stored),
    .bank_displaced  (bank_displaced),
    .bank_dropped    (bank_dropped),
    .build_valid     (build_valid),
    .build_ready     (build_ready),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready)
  );

  // Stream inputs

  hjt_stream_in u_build_in (
    .clk           (clk),
    .reset         (core_reset),
    .accept_enable (accept_enable),
    .in_valid      (build_valid),
    .in_ready      (build_ready),
    .in_data       (build_data),
    .accepted      (build_accepted),
    .out_valid     (build_head_valid),
    .out_data      (build_head_data),
    .out_pop       (build_pop),
    .empty         (build_empty)
  );

  hjt_stream_in u_probe_in (
    .clk           (clk),
    .reset         (core_reset),
    .accept_enable (accept_enable),
    .in_valid      (probe_valid),
    .in_ready      (probe_ready),
    .in_data       (probe_data),
    .accepted      (probe_accepted),
    .out_valid     (probe_head_valid),
    .out_data      (probe_head_data),
    .out_pop       (probe_pop),
    .empty         (probe_empty)
  );

  // Ordering unit and hash front end

  hjt_order #(
    .NUM_BANKS   (NUM_BANKS),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .CONT_DEPTH  (CONT_DEPTH)
  ) u_order (
    .clk                  (clk),
    .reset                (core_reset),
    .build_accepted       (build_accepted),
    .probe_accepted       (probe_accepted),
    .build_head_valid     (build_head_valid),
    .build_head_data      (build_head_data[58:0]),
    .probe_head_valid     (probe_head_valid),
    .probe_head_data      (probe_head_data[58:0]),
    .build_empty          (build_empty),
    .probe_empty          (probe_empty),
    .build_pop            (build_pop),
    .probe_pop            (probe_pop),
    .hash_stall           (hash_stall),
    .hash_busy            (hash_busy),
    .pass_valid           (pass_valid),
    .pass_kind            (pass_kind),
    .pass_key             (pass_key),
    .pass_row             (pass_row),
    .bank_insert_finished (bank_insert_finished),
    .bank_probe_finished  (bank_probe_finished),
    .bank_probe_issued    (bank_probe_issued),
    .bank_idle            (bank_idle),
    .bank_probe_waiting   (bank_probe_waiting),
    .probe_issue_allowed  (probe_issue_allowed),
    .slice_idle           (slice_idle)
  );

  hjt_hash #(
    .NUM_BANKS (NUM_BANKS)
  ) u_hash (
    .clk        (clk),
    .reset      (core_reset),
    .seed       (seed),
    .stall      (hash_stall),
    .in_valid   (pass_valid),
    .in_kind    (pass_kind),
    .in_key     (pass_key),
    .in_row     (pass_row),
    .out_valid  (hash_valid),
    .out_kind   (hash_kind),
    .out_key    (hash_key),
    .out_row    (hash_row),
    .out_bank   (hash_bank),
    .out_bucket (hash_bucket),
    .busy       (hash_busy)
  );

  // Hold the hash stages while the target queue is full
  assign hash_stall = hash_valid & queue_full[hash_bank];

  // Banks and ring

  // Free-running parity, even in the first cycle after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : u_bank
    localparam int PREVIOUS = (k + NUM_BANKS - 1) % NUM_BANKS;
    localparam int NEXT = (k + 1) % NUM_BANKS;

    logic [7:0] reserve_bucket_in;
    logic [7:0] bucket_in;

    // The ring wraps from the last bank to bank 0 at the next bucket
    if (k == 0) begin : g_wrap
      assign reserve_bucket_in = ring_reserve_bucket[PREVIOUS*8 +: 8] + 8'd1;
      assign bucket_in = ring_bucket[PREVIOUS*8 +: 8] + 8'd1;
    end else begin : g_straight
      assign reserve_bucket_in = ring_reserve_bucket[PREVIOUS*8 +: 8];
      assign bucket_in = ring_bucket[PREVIOUS*8 +: 8];
    end

    assign queue_write[k] = hash_valid & ~hash_stall & (hash_bank == BANK_BITS'(k));

    hjt_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .CONT_DEPTH  (CONT_DEPTH),
      .WB_DEPTH    (WB_DEPTH),
      .MATCH_DEPTH (MATCH_DEPTH)
    ) u_core (
      .clk                     (clk),
      .reset                   (core_reset),
      .scan_en                 (scan_en),
      .odd_cycle               (odd_cycle),
      .queue_write             (queue_write[k]),
      .queue_kind              (hash_kind),
      .queue_key               (hash_key),
      .queue_row               (hash_row),
      .queue_bucket            (hash_bucket),
      .queue_full              (queue_full[k]),
      .ring_in_reserve         (ring_reserve[PREVIOUS]),
      .ring_in_reserve_bucket  (reserve_bucket_in),
      .ring_in_carry           (ring_carry[PREVIOUS]),
      .ring_in_probe           (ring_probe[PREVIOUS]),
      .ring_in_entry           (ring_entry[PREVIOUS*64 +: 64]),
      .ring_in_bucket          (bucket_in),
      .ring_in_credit          (ring_credit[k]),
      .ring_out_reserve        (ring_reserve[k]),
      .ring_out_reserve_bucket (ring_reserve_bucket[k*8 +: 8]),
      .ring_out_carry          (ring_carry[k]),
      .ring_out_probe          (ring_probe[k]),
      .ring_out_entry          (ring_entry[k*64 +: 64]),
      .ring_out_bucket         (ring_bucket[k*8 +: 8]),
      .ring_out_credit         (ring_credit[NEXT]),
      .probe_issue_allowed     (probe_issue_allowed[k]),
      .probe_waiting           (bank_probe_waiting[k]),
      .sweep_active            (sweep_active),
      .sweep_addr              (sweep_addr),
      .match_valid             (bank_match_valid[k*4 +: 4]),
      .match_probe_row         (bank_probe_row[k*27 +: 27]),
      .match_build_row         (bank_build_row[k*108 +: 108]),
      .match_take              (bank_match_take[k*4 +: 4]),
      .stored                  (bank_stored[k]),
      .displaced               (bank_displaced[k]),
      .dropped                 (bank_dropped[k]),
      .insert_finished         (bank_insert_finished[k]),
      .probe_finished          (bank_probe_finished[k]),
      .probe_issued_new        (bank_probe_issued[k]),
      .idle                    (bank_idle[k])
    );
  end

  // Compactor and output buffer

  hjt_compactor #(
    .NUM_BANKS (NUM_BANKS)
  ) u_compactor (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bank_match_valid (bank_match_valid),
    .bank_probe_row   (bank_probe_row),
    .bank_build_row   (bank_build_row),
    .bank_match_take  (bank_match_take),
    .staged_valid     (staged_valid),
    .staged_data      (staged_data),
    .staged_ready     (staged_ready),
    .busy             (compactor_busy)
  );

  hjt_out_buffer u_out_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .wr_valid    (staged_valid),
    .wr_data     (staged_data),
    .wr_ready    (staged_ready),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .not_full    (out_not_full),
    .empty       (out_empty)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
