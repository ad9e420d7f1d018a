// Configuration, counters and clear control

module hjt_csr #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 core_reset,
  input  logic                 axil_reset,
  input  logic                 req_toggle,
  input  logic                 req_write,
  input  logic [11:0]          req_addr,
  input  logic [31:0]          req_wdata,
  input  logic [3:0]           req_wstrb,
  output logic                 ack_toggle,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,
  output logic [31:0]          seed,
  output logic                 accept_enable,
  output logic                 clearing,
  output logic                 sweep_active,
  output logic [7:0]           sweep_addr,
  input  logic                 slice_idle,
  input  logic                 build_accepted,
  input  logic                 probe_accepted,
  input  logic [1:0]           matches_written,
  input  logic [NUM_BANKS-1:0] bank_stored,
  input  logic [NUM_BANKS-1:0] bank_displaced,
  input  logic [NUM_BANKS-1:0] bank_dropped,
  input  logic                 build_valid,
  input  logic                 build_ready,
  input  logic                 probe_valid,
  input  logic                 probe_ready
);

  localparam int COUNTERS = 7;
  localparam int STEP_BITS = $clog2(NUM_BANKS + 1);
  localparam logic [31:0] ID_VALUE = {24'h484A01, 8'(NUM_BANKS)};
  localparam logic [31:0] SEED_RESET = 32'h9E3779B9;

  // Counter order, from BUILDS at 0x010 to STALLS at 0x028
  localparam int BUILDS = 0;
  localparam int PROBES = 1;
  localparam int MATCHES = 2;
  localparam int DROPPED = 3;
  localparam int DISPLACEMENTS = 4;
  localparam int OCCUPANCY = 5;
  localparam int STALLS = 6;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_HOLD,
    CLEAR_DRAIN,
    CLEAR_SWEEP
  } clear_state_t;

  logic [1:0]                          reset_stage;
  logic                                axil_reset_copy;
  logic                                handshake_reset;
  logic                                access;
  logic                                address_valid;
  logic [31:0]                         read_data;
  logic                                select_ctrl;
  logic                                select_seed;
  logic                                seed_allowed;
  logic                                access_error;
  logic                                ctrl_write;
  logic                                clear_write;
  logic                                seed_write;
  logic                                enable;
  logic                                overflow;
  clear_state_t                        clear_state;
  logic                                zero_counters;
  logic                                stalled;
  logic                                build_counted;
  logic                                probe_counted;
  logic [COUNTERS-1:0][STEP_BITS-1:0] step;
  logic [COUNTERS-1:0][31:0]          count;

  function automatic logic [STEP_BITS-1:0] ones(input logic [NUM_BANKS-1:0] bits);
    ones = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      ones = ones + STEP_BITS'(bits[k]);
    end
  endfunction

  // Internal reset after two registers
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~rst_n};
  end

  assign core_reset = reset_stage[1];

  // Copy of the AXI4-Lite reset
  always_ff @(posedge clk) begin
    axil_reset_copy <= axil_reset;
  end

  // Take a request when the toggles differ
  assign handshake_reset = core_reset | axil_reset_copy;
  assign access = (req_toggle ^ ack_toggle) & ~handshake_reset;

  // Decode and read
  always_comb begin
    address_valid = 1'b1;
    read_data = '0;
    case (req_addr)
      12'h000: read_data = ID_VALUE;
      12'h004: read_data = {31'b0, enable};
      12'h008: read_data = {29'b0, overflow, clearing, ~slice_idle};
      12'h00C: read_data = seed;
      12'h010: read_data = count[BUILDS];
      12'h014: read_data = count[PROBES];
      12'h018: read_data = count[MATCHES];
      12'h01C: read_data = count[DROPPED];
      12'h020: read_data = count[DISPLACEMENTS];
      12'h024: read_data = count[OCCUPANCY];
      12'h028: read_data = count[STALLS];
      default: address_valid = 1'b0;
    endcase
  end

  assign select_ctrl = req_addr == 12'h004;
  assign select_seed = req_addr == 12'h00C;
  assign seed_allowed = (count[OCCUPANCY] == 32'b0) & slice_idle & ~clearing;
  assign access_error = ~address_valid | (req_write & select_seed & ~seed_allowed);

  // Acknowledge, cleared by either reset
  // A reset also sets ack_error, so that a request whose toggles were
  // cleared under it reads as SLVERR on the AXI4-Lite side.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_toggle <= 1'b0;
      ack_error <= 1'b1;
    end else if (access) begin
      ack_toggle <= req_toggle;
      ack_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
    end
  end

  // CTRL
  assign ctrl_write = access & req_write & select_ctrl & req_wstrb[0];
  assign clear_write = ctrl_write & req_wdata[1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b1;
    end else if (ctrl_write) begin
      enable <= req_wdata[0];
    end
  end

  // SEED, per byte
  assign seed_write = access & req_write & select_seed & seed_allowed;

  for (genvar b = 0; b < 4; b++) begin : g_seed_byte
    always_ff @(posedge clk) begin
      if (core_reset) begin
        seed[b*8 +: 8] <= SEED_RESET[b*8 +: 8];
      end else if (seed_write & req_wstrb[b]) begin
        seed[b*8 +: 8] <= req_wdata[b*8 +: 8];
      end
    end
  end

  // Clear sequence: hold, drain, sweep
  // The hold state skips one edge before slice_idle is trusted, because a
  // stream input can still accept a key at the edge after accept_enable
  // falls. A core reset enters the drain, which the idle slice leaves at once.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_state <= CLEAR_DRAIN;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_write) begin
            clear_state <= CLEAR_HOLD;
          end
        end
        CLEAR_HOLD: begin
          clear_state <= CLEAR_DRAIN;
        end
        CLEAR_DRAIN: begin
          if (slice_idle) begin
            clear_state <= CLEAR_SWEEP;
          end
        end
        CLEAR_SWEEP: begin
          if (sweep_addr == 8'hFF) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // Sweep address, back at 0 after the last bucket
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
    end
  end

  assign clearing = clear_state != CLEAR_IDLE;
  assign sweep_active = clear_state == CLEAR_SWEEP;
  assign accept_enable = enable & ~clearing & ~core_reset;

  // Zero the counters and OVERFLOW at the first sweep edge
  assign zero_counters = sweep_active & (sweep_addr == 8'h00);

  always_ff @(posedge clk) begin
    if (core_reset | zero_counters) begin
      overflow <= 1'b0;
    end else if (|bank_dropped) begin
      overflow <= 1'b1;
    end
  end

  // Register the events seen at the stream ports
  // The stream inputs arrive late in the cycle, so their counts are taken one
  // edge later to keep the port paths off the counter adders.
  always_ff @(posedge clk) begin
    if (core_reset | zero_counters) begin
      build_counted <= 1'b0;
      probe_counted <= 1'b0;
      stalled <= 1'b0;
    end else begin
      build_counted <= build_accepted;
      probe_counted <= probe_accepted;
      stalled <= (build_valid & ~build_ready) | (probe_valid & ~probe_ready);
    end
  end

  // Counter steps
  assign step[BUILDS] = STEP_BITS'(build_counted);
  assign step[PROBES] = STEP_BITS'(probe_counted);
  assign step[MATCHES] = STEP_BITS'(matches_written);
  assign step[DROPPED] = ones(bank_dropped);
  assign step[DISPLACEMENTS] = ones(bank_displaced);
  assign step[OCCUPANCY] = ones(bank_stored);
  assign step[STALLS] = STEP_BITS'(stalled);

  // Counters, each behind its own clock gate
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    hjt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|step[i]) | zero_counters | core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (core_reset | zero_counters) begin
        value <= '0;
      end else begin
        value <= value + 32'(step[i]);
      end
    end

    assign count[i] = value;
  end

endmodule
