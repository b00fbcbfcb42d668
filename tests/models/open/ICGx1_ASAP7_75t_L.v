// Always-open stand-in for the kit's clock gate, the reference side of the gating lockstep
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  assign GCLK = CLK;

endmodule
