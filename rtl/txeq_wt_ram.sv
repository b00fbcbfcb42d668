// Weight memory of one lane, a 32x46 two-port register file
module txeq_wt_ram
  import txeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 ren,
  input  logic [WT_ADDR_W-1:0] raddr,
  output logic [WEIGHT_W-1:0]  rdata,

  input  logic                 wen,
  input  logic [WT_ADDR_W-1:0] waddr,
  input  logic [WEIGHT_W-1:0]  wdata
);

  // Only the write clock is gated, because the lane reads in every cycle.
  logic write_clk;

  txeq_clk_gate u_write_gate (.clk(clk), .enable(wen), .test_enable(scan_en), .gated_clk(write_clk));

  // whole-word writes
  fakeregfile_32x46 u_macro (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in({WEIGHT_W{1'b1}}),
    .rclk(clk),
    .wclk(write_clk)
  );

endmodule
