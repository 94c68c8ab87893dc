// Behavioural model of the kit's clock-gating cell for our own simulations.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // The latch is open only while CLK is low, so GCLK can change only with a rising or falling CLK.
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
