// Control plane bench: harness and bus driver

  `include "tb_top_ctl_common.svh"

  logic raw_rst_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_start = 1'b0;
  logic smp_valid = 1'b0;
  logic [LANES-1:0] frm_start;
  logic [LANES-1:0] frm_valid;
  logic [LANES-1:0][15:0] frm_data;
  logic epoch_active = 1'b0;
  logic [2:0] epoch_phase = '0;
  logic lb_ready = 1'b0;
  logic adapt_ev_valid = 1'b0;
  logic [7:0] adapt_ev_code = '0;
  logic cfg_adapt;
  logic [4:0] cfg_mu;
  logic [23:0] cfg_timeout;
  logic ctl_bypass;
  logic [1:0] ctl_gain;
  logic cmd_arm;
  logic acc_wr_valid;
  logic [ACC_ADDR_W-1:0] acc_wr_addr;
  logic [63:0] acc_wr_data;
  logic acc_rd_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_addr;
  logic acc_rd_resp_valid = 1'b0;
  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr = '0;
  logic [63:0] acc_rd_resp_data = '0;
  logic wb_req = 1'b0;
  logic wb_grant;
  logic wb_valid = 1'b0;
  logic [1:0] wb_lane = '0;
  logic [STAGES-1:0] wb_word = '0;
  logic [WEIGHT_W-1:0] wb_data = '0;
  logic wb_last = 1'b0;
  logic wb_ready;
  logic wb_done;
  logic wt_page;
  logic [LANES-1:0] wt_page_act = '0;
  logic [LANES-1:0] wt_ren = '0;
  logic [LANES-1:0][WT_ADDR_W-1:0] wt_raddr = '0;
  logic [LANES-1:0][WEIGHT_W-1:0] wt_rdata;
  logic [LANES-1:0] lst_frm_err = '0;
  logic [LANES-1:0] lst_fifo_drop = '0;

  tb_top_ctl_harness u_harness (.*);

  // bus driver, one beat per cycle, changes away from the sampling edge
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

  task automatic idle(input int cycles);
    repeat (cycles) beat(1'b0, 1'b0, 64'd0);
  endtask

  function automatic logic [63:0] header_word(input logic [3:0] opcode, input logic [7:0] length,
                                              input logic [7:0] address, input logic [31:0] data);
    return {opcode, length, 12'd0, address, data};
  endfunction

  task automatic header(input logic [3:0] opcode, input logic [7:0] length, input logic [7:0] address,
                        input logic [31:0] data);
    beat(1'b1, 1'b0, header_word(opcode, length, address, data));
  endtask

  task automatic frame(input int beats);
    for (int n = 0; n < beats; n++) begin
      beat(n == 0, 1'b1, {4{16'(n)}});
    end
  endtask

  // reset and readiness: holds the raw reset for eight edges and waits past the fifth edge
  task automatic reset_block();
    @(negedge clk);
    raw_rst_n = 1'b0;
    smp_start = 1'b0;
    smp_valid = 1'b0;
    repeat (8) @(negedge clk);
    raw_rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

