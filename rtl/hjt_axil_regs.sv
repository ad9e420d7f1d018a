// AXI4-Lite register slave

module hjt_axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  output logic        axil_reset,
  input  logic        core_reset,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic [1:0]  reset_stage;
  logic        core_reset_copy;
  logic        blocked;
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        write_failed;
  logic        pending;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_waiting;
  logic        write_pending;
  logic        read_pending;
  logic        acknowledged;
  logic        write_finish;
  logic        write_finish_error;
  logic        read_finish;
  logic        read_finish_error;
  logic        launch_write;
  logic        launch_read;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic        unused_prot;

  // Internal reset after two registers
  always_ff @(posedge axil_clk) begin
    reset_stage <= {reset_stage[0], ~axil_rst_n};
  end

  assign axil_reset = reset_stage[1];

  // Copy of the core reset
  always_ff @(posedge axil_clk) begin
    core_reset_copy <= core_reset;
  end

  assign blocked = axil_reset | core_reset_copy;

  // Ignore the protection bits
  assign unused_prot = ^{s_axil_awprot, s_axil_arprot};

  // Channel readys
  assign s_axil_awready = ~aw_held & ~b_valid & ~blocked;
  assign s_axil_wready = ~w_held & ~b_valid & ~blocked;
  assign s_axil_arready = ~ar_held & ~r_valid & ~blocked;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // Hold the address and data of each access
  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // Decide what finishes and what is carried over at this edge
  // Accesses that were accepted before the core reset was seen finish with
  // SLVERR. A write that has only one half held is marked failed, and it is
  // answered once the other half arrives.
  assign write_waiting = aw_held & w_held;
  assign write_pending = pending & req_write;
  assign read_pending = pending & ~req_write;
  assign acknowledged = pending & (ack_toggle == req_toggle);

  assign write_finish = write_pending ? (acknowledged | core_reset_copy) : (write_waiting & (write_failed | core_reset_copy));
  assign write_finish_error = write_pending ? (core_reset_copy | ack_error) : 1'b1;
  assign read_finish = read_pending ? (acknowledged | core_reset_copy) : (ar_held & core_reset_copy);
  assign read_finish_error = read_pending ? (core_reset_copy | ack_error) : 1'b1;

  // Launch a held write before a held read
  assign launch_write = ~pending & ~core_reset_copy & write_waiting & ~write_failed;
  assign launch_read = ~pending & ~core_reset_copy & ar_held & ~launch_write;

  // Access state
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_failed <= 1'b0;
      pending <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      aw_held <= aw_take | (aw_held & ~write_finish);
      w_held <= w_take | (w_held & ~write_finish);
      ar_held <= ar_take | (ar_held & ~read_finish);
      write_failed <= (write_failed | (core_reset_copy & (aw_held | w_held))) & ~write_finish;
      pending <= launch_write | launch_read | (pending & ~acknowledged & ~core_reset_copy);
      b_valid <= write_finish | (b_valid & ~(s_axil_bvalid & s_axil_bready));
      r_valid <= read_finish | (r_valid & ~(s_axil_rvalid & s_axil_rready));
    end
  end

  // Request toggle, cleared by either reset
  always_ff @(posedge axil_clk) begin
    if (blocked) begin
      req_toggle <= 1'b0;
    end else if (launch_write | launch_read) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (launch_write | launch_read) begin
      req_write <= launch_write;
    end
  end

  // Present the held access to the core
  // The holding registers stay loaded until the response, so they double as
  // the request registers of the crossing.
  assign req_addr = req_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_wstrb = w_strb;

  // Responses
  always_ff @(posedge axil_clk) begin
    if (write_finish) begin
      b_error <= write_finish_error;
    end
    if (read_finish) begin
      r_error <= read_finish_error;
      s_axil_rdata <= read_finish_error ? 32'b0 : ack_rdata;
    end
  end

  // Hide a waiting response from the first reset edge on
  // The internal reset clears it two edges later. The request toggle must
  // not follow the first stage, because the core only sees the internal
  // reset and would take a toggle cleared early as a new request.
  assign s_axil_bvalid = b_valid & ~reset_stage[0];
  assign s_axil_rvalid = r_valid & ~reset_stage[0];
  assign s_axil_bresp = {b_error, 1'b0};
  assign s_axil_rresp = {r_error, 1'b0};

endmodule
