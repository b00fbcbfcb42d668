// Whole top: identity read, a weight load that the four lanes follow, no error on the way, and a read-only write
`timescale 1ns/1ps

module tb_top_smoke;

  string test_name = "tb_top_smoke";

  `include "tb_top_ctl_common.svh"

  logic core_rst_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_start = 1'b0;
  logic smp_valid = 1'b0;
  logic dac_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic dac_rst_n = 1'b0;
  logic mon_rst_n = 1'b0;
  logic [39:0] scan_out;
  logic [LANES-1:0][15:0] dac_data;
  logic [LANES-1:0] dac_valid;

  always #4.7 dac_clk = ~dac_clk;
  always #9.1 mon_clk = ~mon_clk;

  txeq u_dut (
    .core_clk(clk), .core_rst_n(core_rst_n), .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0),
    .scan_in('0), .scan_out(scan_out),
    .smp_data(smp_data), .smp_start(smp_start), .smp_valid(smp_valid),
    .sts_data(sts_data), .sts_valid(sts_valid),
    .dac_clk0(dac_clk), .dac_clk1(dac_clk), .dac_clk2(dac_clk), .dac_clk3(dac_clk),
    .dac_rst_n0(dac_rst_n), .dac_rst_n1(dac_rst_n), .dac_rst_n2(dac_rst_n), .dac_rst_n3(dac_rst_n),
    .dac_data0(dac_data[0]), .dac_data1(dac_data[1]), .dac_data2(dac_data[2]), .dac_data3(dac_data[3]),
    .dac_valid0(dac_valid[0]), .dac_valid1(dac_valid[1]), .dac_valid2(dac_valid[2]), .dac_valid3(dac_valid[3]),
    .lb_data('0), .lb_valid(1'b0), .mon_clk(mon_clk), .mon_rst_n(mon_rst_n)
  );

  logic [63:0] load_beats [LOAD_BEATS];

  initial begin
    $readmemh("tests/cases/unit_top/load_beats.hex", load_beats);
  end

  task automatic beat(input logic start, input logic valid, input logic [63:0] data);
    @(negedge clk);
    smp_start = start;
    smp_valid = valid;
    smp_data = data;
    @(posedge clk);
    #1;
    smp_start = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
  endtask

  initial begin
    repeat (10) @(negedge clk);
    core_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    mon_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    expect_reg(REG_ID, {16'h5458, 8'(FFT_POINTS), 8'h02});
    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, REG_ID, 32'd0});
    wait_status_idle();

    beat(1'b1, 1'b0, {OP_WT_LOAD, 8'(LOAD_BEATS), 12'd0, 8'd0, 32'd0});
    for (int n = 0; n < LOAD_BEATS; n++) begin
      beat(1'b0, 1'b0, load_beats[n]);
    end
    repeat (200) @(negedge clk);
    check32("wt_page", 32'(u_dut.wt_page), 32'd1);
    check32("lanes' pages", 32'(u_dut.wt_page_act), 32'hF);
    check32("page owned", 32'(u_dut.page_owned), 32'd0);
    check32("first word of lane 3", u_dut.u_weight_ram3.u_macro.mem[16][31:0], load_beats[34][63:32]);

    expect_reg(REG_ERRORS, 32'd0);
    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, REG_ERRORS, 32'd0});
    wait_status_idle();

    // a write to EPOCHS sets ERRORS bit 9 and leaves the counts, and a write of 1 clears the bit
    beat(1'b1, 1'b0, {OP_REG_WR, 8'd0, 12'd0, REG_EPOCHS, 32'hFFFF_FFFF});
    expect_reg(REG_ERRORS, 32'h0000_0200);
    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, REG_ERRORS, 32'd0});
    expect_reg(REG_EPOCHS, 32'd0);
    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, REG_EPOCHS, 32'd0});
    beat(1'b1, 1'b0, {OP_REG_WR, 8'd0, 12'd0, REG_ERRORS, 32'h0000_0200});
    expect_reg(REG_ERRORS, 32'd0);
    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, REG_ERRORS, 32'd0});
    wait_status_idle();
    finish();
  end

endmodule
