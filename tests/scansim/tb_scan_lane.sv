// Scan shift through the lane's chains
`timescale 1ps/1ps

module tb_scan_lane;

  logic scan_clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_checker #(.CHAINS(8)) u_checker (
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // In shift mode the top puts scan_clk on both lane clock pins.
  txeq_lane u_dut (
    .core_clk(scan_clk), .core_rst_n(1'b0), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .frm_data(16'd0), .frm_start(1'b0), .frm_valid(1'b0),
    .wt_raddr(), .wt_ren(), .wt_rdata(46'd0), .wt_page(1'b0), .wt_page_act(),
    .ctl_bypass(1'b0), .ctl_gain(2'd0), .lst_frm_err(), .lst_fifo_drop(),
    .dac_clk(scan_clk), .dac_rst_n(1'b0), .dac_data(), .dac_valid()
  );

endmodule
