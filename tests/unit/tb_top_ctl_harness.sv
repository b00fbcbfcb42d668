// Control plane of the top without lanes and adaptation, for the unit testbenches
module tb_top_ctl_harness
  import txeq_pkg::*;
(
  input  logic        clk,
  input  logic        raw_rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_start,
  input  logic        smp_valid,

  output logic [LANES-1:0] frm_start,
  output logic [LANES-1:0] frm_valid,
  output logic [LANES-1:0][15:0] frm_data,

  input  logic        epoch_active,
  input  logic [2:0]  epoch_phase,
  input  logic        lb_ready,
  input  logic        adapt_ev_valid,
  input  logic [7:0]  adapt_ev_code,
  output logic        cfg_adapt,
  output logic [4:0]  cfg_mu,
  output logic [23:0] cfg_timeout,
  output logic        ctl_bypass,
  output logic [1:0]  ctl_gain,
  output logic        cmd_arm,

  output logic                  acc_wr_valid,
  output logic [ACC_ADDR_W-1:0] acc_wr_addr,
  output logic [63:0]           acc_wr_data,
  output logic                  acc_rd_valid,
  output logic [ACC_ADDR_W-1:0] acc_rd_addr,
  input  logic                  acc_rd_resp_valid,
  input  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr,
  input  logic [63:0]           acc_rd_resp_data,

  input  logic        wb_req,
  output logic        wb_grant,
  input  logic        wb_valid,
  input  logic [1:0]  wb_lane,
  input  logic [STAGES-1:0] wb_word,
  input  logic [WEIGHT_W-1:0] wb_data,
  input  logic        wb_last,
  output logic        wb_ready,
  output logic        wb_done,

  output logic        wt_page,
  input  logic [LANES-1:0] wt_page_act,
  input  logic [LANES-1:0] wt_ren,
  input  logic [LANES-1:0][WT_ADDR_W-1:0] wt_raddr,
  output logic [LANES-1:0][WEIGHT_W-1:0] wt_rdata,

  input  logic [LANES-1:0] lst_frm_err,
  input  logic [LANES-1:0] lst_fifo_drop,

  output logic [31:0] sts_data,
  output logic        sts_valid
);

  logic rst_n;
  logic [63:0] beat_data;
  logic beat_start;
  logic beat_valid;
  logic reg_wr_valid;
  logic [2:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic reg_rd_valid;
  logic [3:0] reg_rd_addr;
  logic drops_clear;
  logic [31:0] reg_rd_data;
  logic cmd_swap;
  logic load_start;
  logic load_beat_valid;
  logic [63:0] load_beat_data;
  logic load_beat_last;
  logic load_cut;
  logic cut_err;
  logic hdr_err;
  logic writer_ev_valid;
  logic [7:0] writer_ev_code;
  logic page_owned;
  logic sts_drop;
  logic [15:0] epochs_done;
  logic export_raise;
  logic exp_push;
  logic [WEIGHT_W-1:0] exp_data;
  logic exp_last;
  logic exp_room;
  logic [LANES-1:0] ram_wen;
  logic [LANES-1:0][WT_ADDR_W-1:0] ram_waddr;
  logic [LANES-1:0][WEIGHT_W-1:0] ram_wdata;

  txeq_rst_sync u_rst_sync (.clk(clk), .rst_n_in(raw_rst_n), .rst_n_out(rst_n));

  txeq_smp_rx u_smp_rx (
    .clk(clk), .rst_n(rst_n),
    .smp_data(smp_data), .smp_start(smp_start), .smp_valid(smp_valid),
    .frm_data(frm_data), .frm_start(frm_start), .frm_valid(frm_valid),
    .beat_data(beat_data), .beat_start(beat_start), .beat_valid(beat_valid)
  );

  txeq_pkt_dec u_pkt_dec (
    .clk(clk), .rst_n(rst_n),
    .beat_data(beat_data), .beat_start(beat_start), .beat_valid(beat_valid),
    .epoch_active(epoch_active),
    .reg_wr_valid(reg_wr_valid), .reg_wr_addr(reg_wr_addr), .reg_wr_data(reg_wr_data),
    .drops_clear(drops_clear), .reg_rd_valid(reg_rd_valid), .reg_rd_addr(reg_rd_addr),
    .cmd_arm(cmd_arm), .cmd_swap(cmd_swap),
    .acc_wr_valid(acc_wr_valid), .acc_wr_addr(acc_wr_addr), .acc_wr_data(acc_wr_data),
    .acc_rd_valid(acc_rd_valid), .acc_rd_addr(acc_rd_addr),
    .load_start(load_start), .load_beat_valid(load_beat_valid), .load_beat_data(load_beat_data),
    .load_beat_last(load_beat_last), .load_cut(load_cut),
    .cut_err(cut_err), .hdr_err(hdr_err)
  );

  txeq_regs u_regs (
    .clk(clk), .rst_n(rst_n),
    .wr_valid(reg_wr_valid), .wr_addr(reg_wr_addr), .wr_data(reg_wr_data),
    .drops_clear(drops_clear), .rd_addr(reg_rd_addr), .rd_data(reg_rd_data),
    .pkt_cut_err(cut_err), .pkt_hdr_err(hdr_err),
    .writer_ev_valid(writer_ev_valid), .writer_ev_code(writer_ev_code),
    .adapt_ev_valid(adapt_ev_valid), .adapt_ev_code(adapt_ev_code),
    .sts_drop(sts_drop), .lst_frm_err(lst_frm_err), .lst_fifo_drop(lst_fifo_drop),
    .epoch_active(epoch_active), .epoch_phase(epoch_phase), .wt_page(wt_page),
    .wt_page_act(wt_page_act), .page_owned(page_owned), .lb_ready(lb_ready),
    .cfg_adapt(cfg_adapt), .ctl_bypass(ctl_bypass), .ctl_gain(ctl_gain), .cfg_mu(cfg_mu),
    .cfg_timeout(cfg_timeout), .epochs_done(epochs_done)
  );

  txeq_status u_status (
    .clk(clk), .rst_n(rst_n),
    .pkt_cut_err(cut_err), .pkt_hdr_err(hdr_err),
    .reg_rd_valid(reg_rd_valid), .reg_rd_addr(reg_rd_addr), .reg_rd_data(reg_rd_data),
    .writer_ev_valid(writer_ev_valid), .writer_ev_code(writer_ev_code),
    .export_raise(export_raise), .epochs_done(epochs_done),
    .adapt_ev_valid(adapt_ev_valid), .adapt_ev_code(adapt_ev_code),
    .acc_rd_resp_valid(acc_rd_resp_valid), .acc_rd_resp_addr(acc_rd_resp_addr),
    .acc_rd_resp_data(acc_rd_resp_data),
    .exp_push(exp_push), .exp_data(exp_data), .exp_last(exp_last), .exp_room(exp_room),
    .sts_data(sts_data), .sts_valid(sts_valid), .sts_drop(sts_drop)
  );

  txeq_wt_writer u_wt_writer (
    .clk(clk), .rst_n(rst_n),
    .load_start(load_start), .load_beat_valid(load_beat_valid), .load_beat_data(load_beat_data),
    .load_beat_last(load_beat_last), .load_cut(load_cut), .cmd_swap(cmd_swap),
    .wb_req(wb_req), .wb_grant(wb_grant), .wb_valid(wb_valid), .wb_lane(wb_lane),
    .wb_word(wb_word), .wb_data(wb_data), .wb_last(wb_last), .wb_ready(wb_ready),
    .wb_done(wb_done),
    .wt_page(wt_page), .wt_page_act(wt_page_act), .page_owned(page_owned),
    .ram_wen(ram_wen), .ram_waddr(ram_waddr), .ram_wdata(ram_wdata),
    .ev_valid(writer_ev_valid), .ev_code(writer_ev_code),
    .export_raise(export_raise), .exp_push(exp_push), .exp_data(exp_data),
    .exp_last(exp_last), .exp_room(exp_room)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ram
    txeq_wt_ram u_weight_ram (
      .clk(clk), .scan_en(1'b0),
      .ren(wt_ren[lane]), .raddr(wt_raddr[lane]), .rdata(wt_rdata[lane]),
      .wen(ram_wen[lane]), .waddr(ram_waddr[lane]), .wdata(ram_wdata[lane])
    );
  end

endmodule
