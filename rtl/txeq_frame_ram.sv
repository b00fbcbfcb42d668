// Capture memory, single port on core_clk
module txeq_frame_ram
  import txeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    write,
  input  logic [FRAME_ADDR_W-1:0] addr,
  input  logic [63:0]             write_data,
  output logic [63:0]             read_data
);

  // clock gated by the chip enable
  logic gated_clk;

  txeq_clk_gate u_gate (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(gated_clk));

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (enable)
  );

endmodule
