// Simulation model of the kit's integrated clock gate for our own RTL runs
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
