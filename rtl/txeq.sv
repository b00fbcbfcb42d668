// DUNSMUIR-TXEQ top: sample input, packets, registers, status, weight memories and writer,
// four lane partitions and the adaptation.
module txeq
  import txeq_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  input  logic [63:0] smp_data,
  input  logic        smp_start,
  input  logic        smp_valid,

  output logic [31:0] sts_data,
  output logic        sts_valid,

  input  logic        dac_clk0,
  input  logic        dac_clk1,
  input  logic        dac_clk2,
  input  logic        dac_clk3,
  input  logic        dac_rst_n0,
  input  logic        dac_rst_n1,
  input  logic        dac_rst_n2,
  input  logic        dac_rst_n3,
  output logic [15:0] dac_data0,
  output logic [15:0] dac_data1,
  output logic [15:0] dac_data2,
  output logic [15:0] dac_data3,
  output logic        dac_valid0,
  output logic        dac_valid1,
  output logic        dac_valid2,
  output logic        dac_valid3,

  input  logic [31:0] lb_data,
  input  logic        lb_valid,
  input  logic        mon_clk,
  input  logic        mon_rst_n
);

  // clocks, scan_clk in shift mode
  logic clk;
  logic mon_clock;
  logic [LANES-1:0] dac_clock;

  txeq_clk_mux u_core_clk_mux (.clk0(core_clk), .clk1(scan_clk), .sel(scan_mode), .clk_out(clk));
  txeq_clk_mux u_mon_clk_mux (.clk0(mon_clk), .clk1(scan_clk), .sel(scan_mode), .clk_out(mon_clock));
  txeq_clk_mux u_dac_clk_mux0 (.clk0(dac_clk0), .clk1(scan_clk), .sel(scan_mode), .clk_out(dac_clock[0]));
  txeq_clk_mux u_dac_clk_mux1 (.clk0(dac_clk1), .clk1(scan_clk), .sel(scan_mode), .clk_out(dac_clock[1]));
  txeq_clk_mux u_dac_clk_mux2 (.clk0(dac_clk2), .clk1(scan_clk), .sel(scan_mode), .clk_out(dac_clock[2]));
  txeq_clk_mux u_dac_clk_mux3 (.clk0(dac_clk3), .clk1(scan_clk), .sel(scan_mode), .clk_out(dac_clock[3]));

  // resets; the lanes take the raw ports and synchronize their own
  logic rst_n;
  logic mon_rst_sync_n;

  txeq_rst_sync u_core_rst_sync (.clk(clk), .rst_n_in(core_rst_n), .rst_n_out(rst_n));
  txeq_rst_sync u_mon_rst_sync (.clk(mon_clock), .rst_n_in(mon_rst_n), .rst_n_out(mon_rst_sync_n));

  logic [LANES-1:0] dac_rst_raw_n;
  logic [LANES-1:0][15:0] dac_data;
  logic [LANES-1:0] dac_valid;

  assign dac_rst_raw_n = {dac_rst_n3, dac_rst_n2, dac_rst_n1, dac_rst_n0};
  assign dac_data0 = dac_data[0];
  assign dac_data1 = dac_data[1];
  assign dac_data2 = dac_data[2];
  assign dac_data3 = dac_data[3];
  assign dac_valid0 = dac_valid[0];
  assign dac_valid1 = dac_valid[1];
  assign dac_valid2 = dac_valid[2];
  assign dac_valid3 = dac_valid[3];

  // sample input
  logic [LANES-1:0][15:0] frm_data;
  logic [LANES-1:0] frm_start;
  logic [LANES-1:0] frm_valid;
  logic [63:0] beat_data;
  logic beat_start;
  logic beat_valid;

  txeq_smp_rx u_smp_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_data   (smp_data),
    .smp_start  (smp_start),
    .smp_valid  (smp_valid),
    .frm_data   (frm_data),
    .frm_start  (frm_start),
    .frm_valid  (frm_valid),
    .beat_data  (beat_data),
    .beat_start (beat_start),
    .beat_valid (beat_valid)
  );

  // packets
  logic reg_wr_valid;
  logic [2:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic drops_clear;
  logic reg_rd_valid;
  logic [3:0] reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic cmd_arm;
  logic cmd_swap;
  logic acc_wr_valid;
  logic [ACC_ADDR_W-1:0] acc_wr_addr;
  logic [63:0] acc_wr_data;
  logic acc_rd_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_addr;
  logic load_start;
  logic load_beat_valid;
  logic [63:0] load_beat_data;
  logic load_beat_last;
  logic load_cut;
  logic pkt_cut_err;
  logic pkt_hdr_err;
  logic epoch_active;

  txeq_pkt_dec u_pkt_dec (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_data       (beat_data),
    .beat_start      (beat_start),
    .beat_valid      (beat_valid),
    .epoch_active    (epoch_active),
    .reg_wr_valid    (reg_wr_valid),
    .reg_wr_addr     (reg_wr_addr),
    .reg_wr_data     (reg_wr_data),
    .drops_clear     (drops_clear),
    .reg_rd_valid    (reg_rd_valid),
    .reg_rd_addr     (reg_rd_addr),
    .cmd_arm         (cmd_arm),
    .cmd_swap        (cmd_swap),
    .acc_wr_valid    (acc_wr_valid),
    .acc_wr_addr     (acc_wr_addr),
    .acc_wr_data     (acc_wr_data),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_addr     (acc_rd_addr),
    .load_start      (load_start),
    .load_beat_valid (load_beat_valid),
    .load_beat_data  (load_beat_data),
    .load_beat_last  (load_beat_last),
    .load_cut        (load_cut),
    .cut_err         (pkt_cut_err),
    .hdr_err         (pkt_hdr_err)
  );

  // registers
  logic writer_ev_valid;
  logic [7:0] writer_ev_code;
  logic adapt_ev_valid;
  logic [7:0] adapt_ev_code;
  logic sts_drop;
  logic [LANES-1:0] lst_frm_err;
  logic [LANES-1:0] lst_fifo_drop;
  logic [2:0] epoch_phase;
  logic wt_page;
  logic [LANES-1:0] wt_page_act;
  logic page_owned;
  logic lb_ready;
  logic cfg_adapt;
  logic ctl_bypass;
  logic [1:0] ctl_gain;
  logic [4:0] cfg_mu;
  logic [23:0] cfg_timeout;
  logic [15:0] epochs_done;

  txeq_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (reg_wr_valid),
    .wr_addr         (reg_wr_addr),
    .wr_data         (reg_wr_data),
    .drops_clear     (drops_clear),
    .rd_addr         (reg_rd_addr),
    .rd_data         (reg_rd_data),
    .pkt_cut_err     (pkt_cut_err),
    .pkt_hdr_err     (pkt_hdr_err),
    .writer_ev_valid (writer_ev_valid),
    .writer_ev_code  (writer_ev_code),
    .adapt_ev_valid  (adapt_ev_valid),
    .adapt_ev_code   (adapt_ev_code),
    .sts_drop        (sts_drop),
    .lst_frm_err     (lst_frm_err),
    .lst_fifo_drop   (lst_fifo_drop),
    .epoch_active    (epoch_active),
    .epoch_phase     (epoch_phase),
    .wt_page         (wt_page),
    .wt_page_act     (wt_page_act),
    .page_owned      (page_owned),
    .lb_ready        (lb_ready),
    .cfg_adapt       (cfg_adapt),
    .ctl_bypass      (ctl_bypass),
    .ctl_gain        (ctl_gain),
    .cfg_mu          (cfg_mu),
    .cfg_timeout     (cfg_timeout),
    .epochs_done     (epochs_done)
  );

  // status stream
  logic acc_rd_resp_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr;
  logic [63:0] acc_rd_resp_data;
  logic export_raise;
  logic exp_push;
  logic [WEIGHT_W-1:0] exp_data;
  logic exp_last;
  logic exp_room;

  txeq_status u_status (
    .clk               (clk),
    .rst_n             (rst_n),
    .pkt_cut_err       (pkt_cut_err),
    .pkt_hdr_err       (pkt_hdr_err),
    .reg_rd_valid      (reg_rd_valid),
    .reg_rd_addr       (reg_rd_addr),
    .reg_rd_data       (reg_rd_data),
    .writer_ev_valid   (writer_ev_valid),
    .writer_ev_code    (writer_ev_code),
    .export_raise      (export_raise),
    .epochs_done       (epochs_done),
    .adapt_ev_valid    (adapt_ev_valid),
    .adapt_ev_code     (adapt_ev_code),
    .acc_rd_resp_valid (acc_rd_resp_valid),
    .acc_rd_resp_addr  (acc_rd_resp_addr),
    .acc_rd_resp_data  (acc_rd_resp_data),
    .exp_push          (exp_push),
    .exp_data          (exp_data),
    .exp_last          (exp_last),
    .exp_room          (exp_room),
    .sts_data          (sts_data),
    .sts_valid         (sts_valid),
    .sts_drop          (sts_drop)
  );

  // weight writer
  logic wb_req;
  logic wb_grant;
  logic wb_valid;
  logic [1:0] wb_lane;
  logic [STAGES-1:0] wb_word;
  logic [WEIGHT_W-1:0] wb_data;
  logic wb_last;
  logic wb_ready;
  logic wb_done;
  logic [LANES-1:0] ram_wen;
  logic [LANES-1:0][WT_ADDR_W-1:0] ram_waddr;
  logic [LANES-1:0][WEIGHT_W-1:0] ram_wdata;

  txeq_wt_writer u_wt_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .load_beat_valid (load_beat_valid),
    .load_beat_data  (load_beat_data),
    .load_beat_last  (load_beat_last),
    .load_cut        (load_cut),
    .cmd_swap        (cmd_swap),
    .wb_req          (wb_req),
    .wb_grant        (wb_grant),
    .wb_valid        (wb_valid),
    .wb_lane         (wb_lane),
    .wb_word         (wb_word),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_ready        (wb_ready),
    .wb_done         (wb_done),
    .wt_page         (wt_page),
    .wt_page_act     (wt_page_act),
    .page_owned      (page_owned),
    .ram_wen         (ram_wen),
    .ram_waddr       (ram_waddr),
    .ram_wdata       (ram_wdata),
    .ev_valid        (writer_ev_valid),
    .ev_code         (writer_ev_code),
    .export_raise    (export_raise),
    .exp_push        (exp_push),
    .exp_data        (exp_data),
    .exp_last        (exp_last),
    .exp_room        (exp_room)
  );

  // lanes and their weight memories
  logic [LANES-1:0][WT_ADDR_W-1:0] wt_raddr;
  logic [LANES-1:0] wt_ren;
  logic [LANES-1:0][WEIGHT_W-1:0] wt_rdata;
  logic [LANES-1:0][LANE_CHAINS-1:0] lane_scan_out;

  // The lanes' chains come straight out on ports 0 to 31. The top's own chains on ports 32 to 39 are
  // stitched after synthesis, so the RTL ties them low.
  assign scan_out = {{TOP_CHAINS{1'b0}}, lane_scan_out};

  txeq_wt_ram u_weight_ram0 (
    .clk(clk), .scan_en(scan_en), .ren(wt_ren[0]), .raddr(wt_raddr[0]), .rdata(wt_rdata[0]),
    .wen(ram_wen[0]), .waddr(ram_waddr[0]), .wdata(ram_wdata[0])
  );
  txeq_wt_ram u_weight_ram1 (
    .clk(clk), .scan_en(scan_en), .ren(wt_ren[1]), .raddr(wt_raddr[1]), .rdata(wt_rdata[1]),
    .wen(ram_wen[1]), .waddr(ram_waddr[1]), .wdata(ram_wdata[1])
  );
  txeq_wt_ram u_weight_ram2 (
    .clk(clk), .scan_en(scan_en), .ren(wt_ren[2]), .raddr(wt_raddr[2]), .rdata(wt_rdata[2]),
    .wen(ram_wen[2]), .waddr(ram_waddr[2]), .wdata(ram_wdata[2])
  );
  txeq_wt_ram u_weight_ram3 (
    .clk(clk), .scan_en(scan_en), .ren(wt_ren[3]), .raddr(wt_raddr[3]), .rdata(wt_rdata[3]),
    .wen(ram_wen[3]), .waddr(ram_waddr[3]), .wdata(ram_wdata[3])
  );

  txeq_lane u_lane0 (
    .core_clk(clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in[0 +: LANE_CHAINS]), .scan_out(lane_scan_out[0]),
    .frm_data(frm_data[0]), .frm_start(frm_start[0]), .frm_valid(frm_valid[0]),
    .wt_raddr(wt_raddr[0]), .wt_ren(wt_ren[0]), .wt_rdata(wt_rdata[0]),
    .wt_page(wt_page), .wt_page_act(wt_page_act[0]),
    .ctl_bypass(ctl_bypass), .ctl_gain(ctl_gain),
    .lst_frm_err(lst_frm_err[0]), .lst_fifo_drop(lst_fifo_drop[0]),
    .dac_clk(dac_clock[0]), .dac_rst_n(dac_rst_raw_n[0]), .dac_data(dac_data[0]), .dac_valid(dac_valid[0])
  );
  txeq_lane u_lane1 (
    .core_clk(clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in[LANE_CHAINS +: LANE_CHAINS]), .scan_out(lane_scan_out[1]),
    .frm_data(frm_data[1]), .frm_start(frm_start[1]), .frm_valid(frm_valid[1]),
    .wt_raddr(wt_raddr[1]), .wt_ren(wt_ren[1]), .wt_rdata(wt_rdata[1]),
    .wt_page(wt_page), .wt_page_act(wt_page_act[1]),
    .ctl_bypass(ctl_bypass), .ctl_gain(ctl_gain),
    .lst_frm_err(lst_frm_err[1]), .lst_fifo_drop(lst_fifo_drop[1]),
    .dac_clk(dac_clock[1]), .dac_rst_n(dac_rst_raw_n[1]), .dac_data(dac_data[1]), .dac_valid(dac_valid[1])
  );
  txeq_lane u_lane2 (
    .core_clk(clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in[2 * LANE_CHAINS +: LANE_CHAINS]), .scan_out(lane_scan_out[2]),
    .frm_data(frm_data[2]), .frm_start(frm_start[2]), .frm_valid(frm_valid[2]),
    .wt_raddr(wt_raddr[2]), .wt_ren(wt_ren[2]), .wt_rdata(wt_rdata[2]),
    .wt_page(wt_page), .wt_page_act(wt_page_act[2]),
    .ctl_bypass(ctl_bypass), .ctl_gain(ctl_gain),
    .lst_frm_err(lst_frm_err[2]), .lst_fifo_drop(lst_fifo_drop[2]),
    .dac_clk(dac_clock[2]), .dac_rst_n(dac_rst_raw_n[2]), .dac_data(dac_data[2]), .dac_valid(dac_valid[2])
  );
  txeq_lane u_lane3 (
    .core_clk(clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in[3 * LANE_CHAINS +: LANE_CHAINS]), .scan_out(lane_scan_out[3]),
    .frm_data(frm_data[3]), .frm_start(frm_start[3]), .frm_valid(frm_valid[3]),
    .wt_raddr(wt_raddr[3]), .wt_ren(wt_ren[3]), .wt_rdata(wt_rdata[3]),
    .wt_page(wt_page), .wt_page_act(wt_page_act[3]),
    .ctl_bypass(ctl_bypass), .ctl_gain(ctl_gain),
    .lst_frm_err(lst_frm_err[3]), .lst_fifo_drop(lst_fifo_drop[3]),
    .dac_clk(dac_clock[3]), .dac_rst_n(dac_rst_raw_n[3]), .dac_data(dac_data[3]), .dac_valid(dac_valid[3])
  );

  // adaptation
  txeq_adapt u_adapt (
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .mon_clk           (mon_clock),
    .mon_rst_n         (mon_rst_sync_n),
    .scan_en           (scan_en),
    .smp_data          (beat_data),
    .smp_start         (beat_start),
    .smp_valid         (beat_valid),
    .lb_data           (lb_data),
    .lb_valid          (lb_valid),
    .cfg_adapt         (cfg_adapt),
    .cfg_bypass        (ctl_bypass),
    .cfg_gain          (ctl_gain),
    .cfg_mu            (cfg_mu),
    .cfg_timeout       (cfg_timeout),
    .cmd_arm           (cmd_arm),
    .epoch_active      (epoch_active),
    .epoch_phase       (epoch_phase),
    .lb_ready          (lb_ready),
    .ev_valid          (adapt_ev_valid),
    .ev_code           (adapt_ev_code),
    .acc_wr_valid      (acc_wr_valid),
    .acc_wr_addr       (acc_wr_addr),
    .acc_wr_data       (acc_wr_data),
    .acc_rd_valid      (acc_rd_valid),
    .acc_rd_addr       (acc_rd_addr),
    .acc_rd_resp_valid (acc_rd_resp_valid),
    .acc_rd_resp_addr  (acc_rd_resp_addr),
    .acc_rd_resp_data  (acc_rd_resp_data),
    .wb_req            (wb_req),
    .wb_grant          (wb_grant),
    .wb_valid          (wb_valid),
    .wb_lane           (wb_lane),
    .wb_word           (wb_word),
    .wb_data           (wb_data),
    .wb_last           (wb_last),
    .wb_ready          (wb_ready),
    .wb_done           (wb_done)
  );

endmodule
