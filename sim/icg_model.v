// ICGx1_ASAP7_75t_R simulation model

module ICGx1_ASAP7_75t_R (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // Latch the enables while the clock is low, so that the gated clock never glitches
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
