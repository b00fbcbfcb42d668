// Accumulator memory, one write and one read port on core_clk
module txeq_acc_ram
  import txeq_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      read_enable,
  input  logic [ACC_ADDR_W-1:0]     read_addr,
  output logic [2*ACC_W-1:0]        read_data,
  input  logic                      write_enable,
  input  logic [ACC_ADDR_W-1:0]     write_addr,
  input  logic [2*ACC_W-1:0]        write_data
);

  // port clocks, each gated by its own enable
  logic read_clk;
  logic write_clk;

  txeq_clk_gate u_read_gate (.clk(clk), .enable(read_enable), .test_enable(scan_en), .gated_clk(read_clk));
  txeq_clk_gate u_write_gate (.clk(clk), .enable(write_enable), .test_enable(scan_en), .gated_clk(write_clk));

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({2 * ACC_W{1'b1}}),
    .wclk      (write_clk)
  );

endmodule
