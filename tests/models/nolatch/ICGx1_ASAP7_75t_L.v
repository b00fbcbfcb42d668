// Faulty clock gate without its latch, so an enable change while the clock is high reaches the output
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  assign GCLK = CLK & (ENA | SE);

endmodule
