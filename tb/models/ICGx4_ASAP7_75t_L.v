module ICGx4_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  logic enable_latch;

  // latch is open while the clock is low
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
