// Faulty clock gate whose enable acts one cycle late, which the gating checks must catch
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg delayed = 1'b0;
  reg latched = 1'b0;

  always @(posedge CLK)
    delayed <= ENA | SE;

  always @(CLK or delayed)
    if (!CLK)
      latched <= delayed;

  assign GCLK = CLK & latched;

endmodule
