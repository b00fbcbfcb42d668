// Scan shift through the top's chains, lanes included
`timescale 1ps/1ps

module tb_scan_top;

  logic scan_clk;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  scan_checker #(.CHAINS(40)) u_checker (
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Functional clocks stay low, so the clock muxes pass scan_clk alone.
  txeq u_dut (
    .core_clk(1'b0), .core_rst_n(1'b0),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .smp_data(64'd0), .smp_start(1'b0), .smp_valid(1'b0), .sts_data(), .sts_valid(),
    .dac_clk0(1'b0), .dac_clk1(1'b0), .dac_clk2(1'b0), .dac_clk3(1'b0),
    .dac_rst_n0(1'b0), .dac_rst_n1(1'b0), .dac_rst_n2(1'b0), .dac_rst_n3(1'b0),
    .dac_data0(), .dac_data1(), .dac_data2(), .dac_data3(),
    .dac_valid0(), .dac_valid1(), .dac_valid2(), .dac_valid3(),
    .lb_data(32'd0), .lb_valid(1'b0), .mon_clk(1'b0), .mon_rst_n(1'b0)
  );

endmodule
