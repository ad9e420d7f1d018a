// Macro wrapper and model testbench

module tb_hjt_macros;

  logic         clk = 1'b0;

  logic         sram_ce = 1'b0;
  logic         sram_we = 1'b0;
  logic [7:0]   sram_addr = '0;
  logic [127:0] sram_wdata = '0;
  logic [127:0] sram_rdata;

  logic         rf_ren = 1'b0;
  logic [6:0]   rf_raddr = '0;
  logic [63:0]  rf_rdata;
  logic         rf_wen = 1'b0;
  logic [6:0]   rf_waddr = '0;
  logic [63:0]  rf_wdata = '0;
  logic [63:0]  rf_wmask = '0;

  logic [127:0] sram_reference [256];
  logic [63:0]  rf_reference [128];
  logic [127:0] sram_expected;
  logic         sram_expect_data = 1'b0;
  logic         sram_expect_unknown = 1'b0;
  logic [63:0]  rf_expected;
  logic         rf_expect_data = 1'b0;
  logic         rf_expect_unknown = 1'b0;
  logic         unknown_probe = 1'bx;
  bit           four_state;
  int           read_first;
  int           errors = 0;
  int           checks = 0;

  always #5 clk = ~clk;

  hjt_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Regfile model driven directly, to exercise the write mask
  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (rf_ren),
    .raddr_in  (rf_raddr),
    .rdata_out (rf_rdata),
    .wclk      (clk),
    .wen_in    (rf_wen),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s at %0t", message, $time);
    end
  endtask

  // Check read data from the last edge
  task automatic check_outputs();
    checks++;
    if (sram_expect_data && sram_rdata !== sram_expected) begin
      fail($sformatf("sram read %032h, expected %032h", sram_rdata, sram_expected));
    end
    if (four_state && sram_expect_unknown && !$isunknown(sram_rdata)) begin
      fail("sram read data known after an edge without ce");
    end
    if (rf_expect_data && rf_rdata !== rf_expected) begin
      fail($sformatf("regfile read %016h, expected %016h", rf_rdata, rf_expected));
    end
    if (four_state && rf_expect_unknown && !$isunknown(rf_rdata)) begin
      fail("regfile read data known after an edge without ren_in");
    end
  endtask

  // One random cycle on both macros
  task automatic cycle();
    @(negedge clk);
    check_outputs();

    sram_ce = ($urandom_range(99) < 80);
    sram_we = 1'($urandom_range(1));
    sram_addr = 8'($urandom_range(15));
    sram_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    sram_expect_data = sram_ce;
    sram_expect_unknown = !sram_ce;
    if (sram_ce) begin
      sram_expected = sram_reference[sram_addr];
      if (sram_we && read_first == 0) begin
        sram_expected = sram_wdata;
      end
      if (sram_we) begin
        sram_reference[sram_addr] = sram_wdata;
      end
    end

    rf_ren = ($urandom_range(99) < 80);
    rf_raddr = 7'($urandom_range(15));
    rf_wen = 1'($urandom_range(1));
    rf_waddr = 7'($urandom_range(15));
    if (rf_ren && rf_wen && rf_raddr == rf_waddr) begin
      rf_waddr = rf_waddr + 7'd1;
    end
    rf_wdata = {$urandom(), $urandom()};
    rf_wmask = ($urandom_range(1) == 0) ? {64{1'b1}} : {$urandom(), $urandom()};
    rf_expect_data = rf_ren;
    rf_expect_unknown = !rf_ren;
    if (rf_ren) begin
      rf_expected = rf_reference[rf_raddr];
    end
    if (rf_wen) begin
      rf_reference[rf_waddr] = (rf_reference[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
    end
  endtask

  initial begin
    if (!$value$plusargs("read_first=%d", read_first)) begin
      read_first = 1;
    end
    four_state = $isunknown(unknown_probe);
    $display("macros: reference read_first %0d, four-state %0d", read_first, four_state);
    if (!four_state) begin
      $display("macros: unknown read data cannot be seen in a two-state run, so those checks are skipped");
    end

    // Fill the addresses in use
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = 8'(address);
      sram_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      sram_reference[address] = sram_wdata;
      rf_wen = 1'b1;
      rf_waddr = 7'(address);
      rf_wdata = {$urandom(), $urandom()};
      rf_wmask = {64{1'b1}};
      rf_reference[address] = rf_wdata;
    end

    for (int i = 0; i < 20000; i++) begin
      cycle();
    end
    $display("macros: %0d cycles checked, %0d errors", checks, errors);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
