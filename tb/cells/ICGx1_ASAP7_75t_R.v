// ICGx1_ASAP7_75t_R behavioural model

// Zero-delay integrated clock gate. The latch is transparent while CLK is
// low, so GCLK follows the enable that was set up before the rising edge.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
