.. Written by scripts/path_classes_doc.py from the reports of 'make path-classes CLASSES_RUN=release-1.3 CLASSES_TOP=build/signoff/txeq_fifo_drops'; edit the generator, not this file.

Slack by path class
===================

The tables give the worst slack of each path class, from run release-1.3. The top is
timed flat, with its routed netlist linked to the routed lane netlist at all four
instances and the lane's SPEF read under each, so that the weight read and every
other path across the partition boundary is timed whole. The lane is timed alone
from its own netlist and SPEF, with its own constraints. Both come from the
sign-off runs' final netlists and extracted parasitics, one session for each
level, mode and corner. Setup is taken at SS, and hold at SS and at FF.

A class is a query on the routed netlist, given in the first table of each level.
Every pattern in it must match, and the class must have a path in every mode and
check that it names, or the run fails. A check that a class does not name has no
timed path there (a false path or a clock that the mode does not have). Slacks
are in ps. A figure whose worst path starts or ends at a memory is marked as an
estimate, since the memories have typical Liberty views only, which stand at
every corner with the constraints' 10% derate. Port budgets in the flat view
count from the mean clock arrival of every register, the lanes' included, so
the top's port figures differ a little from those of the top's own sign-off.

Top, read flat with its four lanes
----------------------------------

Classes of ``txeq``:

.. csv-table::
   :header: Class,Modes and checks,Query
   :widths: 25 20 55

   "Weight read, lane 0","func setup/hold, shift setup/hold","``-from cells u_weight_ram0.u_macro, -through pins u_lane0/wt_rdata*, -to pins u_lane0/u_bin_eq.m_wr*/D u_lane0/u_bin_eq.m_wi*/D u_lane0/u_bin_eq.m_vr*/D u_lane0/u_bin_eq.m_vi*/D``"
   "Weight read, lane 1","func setup/hold, shift setup/hold","``-from cells u_weight_ram1.u_macro, -through pins u_lane1/wt_rdata*, -to pins u_lane1/u_bin_eq.m_wr*/D u_lane1/u_bin_eq.m_wi*/D u_lane1/u_bin_eq.m_vr*/D u_lane1/u_bin_eq.m_vi*/D``"
   "Weight read, lane 2","func setup/hold, shift setup/hold","``-from cells u_weight_ram2.u_macro, -through pins u_lane2/wt_rdata*, -to pins u_lane2/u_bin_eq.m_wr*/D u_lane2/u_bin_eq.m_wi*/D u_lane2/u_bin_eq.m_vr*/D u_lane2/u_bin_eq.m_vi*/D``"
   "Weight read, lane 3","func setup/hold, shift setup/hold","``-from cells u_weight_ram3.u_macro, -through pins u_lane3/wt_rdata*, -to pins u_lane3/u_bin_eq.m_wr*/D u_lane3/u_bin_eq.m_wi*/D u_lane3/u_bin_eq.m_vr*/D u_lane3/u_bin_eq.m_vi*/D``"
   "Weight address, lane 0","func setup/hold, shift setup/hold","``-through pins u_lane0/wt_raddr* u_lane0/wt_ren, -to pins u_weight_ram0.u_macro/raddr_in* u_weight_ram0.u_macro/ren_in``"
   "Weight address, lane 1","func setup/hold, shift setup/hold","``-through pins u_lane1/wt_raddr* u_lane1/wt_ren, -to pins u_weight_ram1.u_macro/raddr_in* u_weight_ram1.u_macro/ren_in``"
   "Weight address, lane 2","func setup/hold, shift setup/hold","``-through pins u_lane2/wt_raddr* u_lane2/wt_ren, -to pins u_weight_ram2.u_macro/raddr_in* u_weight_ram2.u_macro/ren_in``"
   "Weight address, lane 3","func setup/hold, shift setup/hold","``-through pins u_lane3/wt_raddr* u_lane3/wt_ren, -to pins u_weight_ram3.u_macro/raddr_in* u_weight_ram3.u_macro/ren_in``"
   Accumulator add and bypass loop,"func setup/hold, shift setup/hold","``-from cells u_adapt.u_acc_pipe.*, -to pins u_adapt.u_acc_pipe.s2_sum*/D``"
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","func setup/hold, shift setup/hold","``-from cells u_adapt.u_acc_pipe.s2_sum* u_adapt.u_acc_pipe.s3_sum*, -to pins u_adapt.u_acc_pipe.s2_sum*/D``"
   Accumulator memory read into the adder,"func setup/hold, shift setup/hold","``-from cells u_adapt.u_accum_ram.u_macro, -to pins u_adapt.u_acc_pipe.s2_sum*/D``"
   Accumulator read address,"func setup/hold, shift setup/hold",``-to pins u_adapt.u_accum_ram.u_macro/raddr_in* u_adapt.u_accum_ram.u_macro/ren_in``
   "Shared transform, complex multipliers","func setup/hold, shift setup/hold",``-to pins u_adapt.u_gradient.u_transform.*u_twiddle.*/D u_adapt.u_gradient.u_transform.u_split.u_rotate.*/D``
   "Shared transform, one-word feedback (last stage)","func setup/hold, shift setup/hold",``-to pins u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re*/D u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im*/D``
   Gradient multipliers,"func setup/hold, shift setup/hold",``-to pins u_adapt.u_gradient.product_*/D``
   Capture memory reads,"func setup/hold, shift setup/hold",``-from cells u_adapt.u_ref_ram.u_macro u_adapt.u_loop_ram.u_macro``
   Writes into u_weight_ram0,"func setup/hold, shift setup/hold",``-to pins u_weight_ram0.u_macro/wdata_in* u_weight_ram0.u_macro/waddr_in* u_weight_ram0.u_macro/wen_in``
   Writes into u_weight_ram1,"func setup/hold, shift setup/hold",``-to pins u_weight_ram1.u_macro/wdata_in* u_weight_ram1.u_macro/waddr_in* u_weight_ram1.u_macro/wen_in``
   Writes into u_weight_ram2,"func setup/hold, shift setup/hold",``-to pins u_weight_ram2.u_macro/wdata_in* u_weight_ram2.u_macro/waddr_in* u_weight_ram2.u_macro/wen_in``
   Writes into u_weight_ram3,"func setup/hold, shift setup/hold",``-to pins u_weight_ram3.u_macro/wdata_in* u_weight_ram3.u_macro/waddr_in* u_weight_ram3.u_macro/wen_in``
   Writes into u_adapt.u_accum_ram,"func setup/hold, shift setup/hold",``-to pins u_adapt.u_accum_ram.u_macro/wdata_in* u_adapt.u_accum_ram.u_macro/waddr_in* u_adapt.u_accum_ram.u_macro/wen_in``
   Writes into u_adapt.u_ref_ram,"func setup/hold, shift setup/hold",``-to pins u_adapt.u_ref_ram.u_macro/wd_in* u_adapt.u_ref_ram.u_macro/addr_in* u_adapt.u_ref_ram.u_macro/we_in u_adapt.u_ref_ram.u_macro/ce_in``
   Writes into u_adapt.u_loop_ram,"func setup/hold, shift setup/hold",``-to pins u_adapt.u_loop_ram.u_macro/wd_in* u_adapt.u_loop_ram.u_macro/addr_in* u_adapt.u_loop_ram.u_macro/we_in u_adapt.u_loop_ram.u_macro/ce_in``
   Into lane 0,"func setup/hold, shift setup/hold",``-through pins u_lane0/frm_* u_lane0/wt_rdata* u_lane0/wt_page u_lane0/ctl_* u_lane0/scan_in* u_lane0/core_rst_n u_lane0/dac_rst_n``
   Out of lane 0,"func setup/hold, shift setup/hold",``-through pins u_lane0/wt_raddr* u_lane0/wt_ren u_lane0/wt_page_act u_lane0/lst_* u_lane0/dac_data* u_lane0/dac_valid u_lane0/scan_out*``
   Into lane 1,"func setup/hold, shift setup/hold",``-through pins u_lane1/frm_* u_lane1/wt_rdata* u_lane1/wt_page u_lane1/ctl_* u_lane1/scan_in* u_lane1/core_rst_n u_lane1/dac_rst_n``
   Out of lane 1,"func setup/hold, shift setup/hold",``-through pins u_lane1/wt_raddr* u_lane1/wt_ren u_lane1/wt_page_act u_lane1/lst_* u_lane1/dac_data* u_lane1/dac_valid u_lane1/scan_out*``
   Into lane 2,"func setup/hold, shift setup/hold",``-through pins u_lane2/frm_* u_lane2/wt_rdata* u_lane2/wt_page u_lane2/ctl_* u_lane2/scan_in* u_lane2/core_rst_n u_lane2/dac_rst_n``
   Out of lane 2,"func setup/hold, shift setup/hold",``-through pins u_lane2/wt_raddr* u_lane2/wt_ren u_lane2/wt_page_act u_lane2/lst_* u_lane2/dac_data* u_lane2/dac_valid u_lane2/scan_out*``
   Into lane 3,"func setup/hold, shift setup/hold",``-through pins u_lane3/frm_* u_lane3/wt_rdata* u_lane3/wt_page u_lane3/ctl_* u_lane3/scan_in* u_lane3/core_rst_n u_lane3/dac_rst_n``
   Out of lane 3,"func setup/hold, shift setup/hold",``-through pins u_lane3/wt_raddr* u_lane3/wt_ren u_lane3/wt_page_act u_lane3/lst_* u_lane3/dac_data* u_lane3/dac_valid u_lane3/scan_out*``
   "Sample input (smp_*, frames and packets)","func setup/hold, shift setup/hold",``-from ports smp_*``
   Packets (beat register to decoder),"func setup/hold, shift setup/hold","``-from cells u_smp_rx.beat_*, -to pins u_pkt_dec.*/D``"
   Register block (u_regs),"func setup/hold, shift setup/hold",``-to pins u_regs.*/D``
   Status queue writes (register reads and events),"func setup/hold, shift setup/hold",``-to pins u_status.queue_*/D``
   Loopback input (lb_*),"func setup/hold, shift setup/hold",``-from ports lb_*``
   Status output (sts_*),"func setup/hold, shift setup/hold",``-to ports sts_*``
   "DAC outputs (dac_data*, dac_valid*)","func setup/hold, shift setup/hold",``-to ports dac_data* dac_valid*``
   Reset inputs,"func setup, shift setup",``-from ports core_rst_n dac_rst_n* mon_rst_n``
   Scan inputs,"func setup, shift setup/hold",``-from ports scan_in*``
   Scan outputs,"func setup, shift setup/hold",``-to ports scan_out*``
   "Loopback FIFO, mon_clk to core_clk",func setup,"``-from clocks mon_clk, -to clocks core_clk``"
   "Loopback FIFO, core_clk to mon_clk",func setup,"``-from clocks core_clk, -to clocks mon_clk``"
   "DAC FIFOs, core_clk to dac_clk0-3",func setup,"``-from clocks core_clk, -to clocks dac_clk*``"
   "DAC FIFOs, dac_clk0-3 to core_clk",func setup,"``-from clocks dac_clk*, -to clocks core_clk``"
   Scan chains in the lanes,"func setup/hold, shift setup/hold",``-to pins u_lane*/*/SI``
   Scan chains of the top,"func setup/hold, shift setup/hold",``-to pins */SI``
   All paths,"func setup/hold, shift setup/hold",every path

Functional mode (``txeq``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   "Weight read, lane 0","setup, SS",+606.0,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+116.4,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+138.3,``u_weight_ram0.u_macro/rdata_out[20]``,``u_lane0/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+559.3,``u_weight_ram1.u_macro/rdata_out[37]``,``u_lane1/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+141.2,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+159.3,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+583.6,``u_weight_ram2.u_macro/rdata_out[40]``,``u_lane2/u_bin_eq.m_wr[6]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+124.6,``u_weight_ram2.u_macro/rdata_out[5]``,``u_lane2/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+145.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+571.9,``u_weight_ram3.u_macro/rdata_out[35]``,``u_lane3/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+126.9,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+147.0,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+539.5,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+131.8,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+46.7,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+492.7,``u_lane1/u_bin_eq.wt_raddr[1]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[1]``,estimate
   "Weight address, lane 1","hold, SS",+168.2,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+46.7,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 2","setup, SS",+511.2,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, SS",+107.5,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 2","hold, FF",+29.2,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 3","setup, SS",+510.3,``u_lane3/u_bin_eq.wt_raddr[0]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[0]``,estimate
   "Weight address, lane 3","hold, SS",+133.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, FF",+37.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   Accumulator add and bypass loop,"setup, SS",+62.4,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+95.4,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+42.7,``u_adapt.u_acc_pipe.s1_data[63]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[63]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+67.4,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[12]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+103.6,``u_adapt.u_acc_pipe.s3_sum[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+44.7,``u_adapt.u_acc_pipe.s3_sum[34]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[34]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+46.4,``u_adapt.u_accum_ram.u_macro/rdata_out[38]``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+173.9,``u_adapt.u_accum_ram.u_macro/rdata_out[33]``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+167.6,``u_adapt.u_accum_ram.u_macro/rdata_out[32]``,``u_adapt.u_acc_pipe.s2_sum[32]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+263.7,``u_adapt.u_acc_pipe.s0_addr[3]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[3]``,estimate
   Accumulator read address,"hold, SS",+106.7,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+32.6,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+32.7,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_im[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_ri[20]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+43.6,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.u_butterfly.out_index[3]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_tag[3]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+13.5,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.u_butterfly.out_index[3]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_tag[3]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+184.7,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+65.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+26.3,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+28.9,``u_adapt.u_gradient.factor_e_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_c[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+57.8,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+22.1,``u_adapt.u_gradient.factor_addr[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[1]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+545.4,``u_adapt.u_loop_ram.u_macro/rd_out[13]``,``u_adapt.u_gradient.slice_loop[5]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+122.7,``u_adapt.u_loop_ram.u_macro/rd_out[53]``,``u_adapt.u_gradient.slice_loop[13]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+139.8,``u_adapt.u_loop_ram.u_macro/rd_out[17]``,``u_adapt.u_gradient.slice_loop[1]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+468.1,``u_wt_writer.ram_wen[0]$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/wen_in``,estimate
   Writes into u_weight_ram0,"hold, SS",+132.6,``u_wt_writer.ram_wdata[18]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[18]``,estimate
   Writes into u_weight_ram0,"hold, FF",+32.6,``u_wt_writer.ram_wdata[0]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[0]``,estimate
   Writes into u_weight_ram1,"setup, SS",+519.1,``u_wt_writer.ram_wdata[66]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[20]``,estimate
   Writes into u_weight_ram1,"hold, SS",+101.8,``u_wt_writer.ram_wdata[62]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram1,"hold, FF",+11.6,``u_wt_writer.ram_wdata[62]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"setup, SS",+496.8,``u_wt_writer.ram_waddr[11]$_DFF_P_/QN``,``u_weight_ram2.u_macro/waddr_in[1]``,estimate
   Writes into u_weight_ram2,"hold, SS",+115.2,``u_wt_writer.ram_wdata[98]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[6]``,estimate
   Writes into u_weight_ram2,"hold, FF",+20.2,``u_wt_writer.ram_wdata[98]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[6]``,estimate
   Writes into u_weight_ram3,"setup, SS",+445.0,``u_wt_writer.ram_wdata[138]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[0]``,estimate
   Writes into u_weight_ram3,"hold, SS",+100.8,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+28.4,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+235.3,``u_adapt.u_acc_pipe.s2_sum[60]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[60]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+103.1,``u_adapt.u_acc_pipe.s2_sum[8]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[8]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+34.0,``u_adapt.u_acc_pipe.s2_sum[8]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[8]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+159.9,``u_adapt.u_gradient.cycle[3]$_SDFFE_PP0P_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+88.3,``u_adapt.u_capture.ref_data[44]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[44]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+23.9,``u_adapt.u_capture.ref_data[44]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[44]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+176.9,``u_adapt.u_capture.loop_write$_SDFF_PP0_/QN``,``u_adapt.u_loop_ram.u_macro/ce_in``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+96.4,``u_adapt.u_capture.loop_data[0]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[0]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+22.6,``u_adapt.u_capture.loop_data[0]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[0]``,estimate
   Into lane 0,"setup, SS",+254.2,``u_regs.ctrl[1]$_SDFFE_PP0P_/QN``,``u_lane0/u_frame_builder.beat_bypass$_DFF_P_/D``,
   Into lane 0,"hold, SS",+116.4,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 0,"hold, FF",+45.0,``u_smp_rx.frm_data[1]$_DFF_P_/QN``,``u_lane0/u_frame_builder.beat_data[1]$_DFF_P_/D``,
   Out of lane 0,"setup, SS",+34.4,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   Out of lane 0,"hold, SS",+131.8,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Out of lane 0,"hold, FF",+46.7,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Into lane 1,"setup, SS",+347.0,``u_regs.ctrl[1]$_SDFFE_PP0P_/QN``,``u_lane1/u_frame_builder.beat_bypass$_DFF_P_/D``,
   Into lane 1,"hold, SS",+138.8,``u_smp_rx.frm_start[1]$_SDFF_PP0_/QN``,``u_lane1/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Into lane 1,"hold, FF",+55.3,``u_smp_rx.frm_start[1]$_SDFF_PP0_/QN``,``u_lane1/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 1,"setup, SS",+33.8,``u_lane1/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid1``,
   Out of lane 1,"hold, SS",+106.8,``u_lane1/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[1]$_SDFF_PP0_/D``,
   Out of lane 1,"hold, FF",+45.2,``u_lane1/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[1]$_SDFF_PP0_/D``,
   Into lane 2,"setup, SS",+384.9,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+124.6,``u_weight_ram2.u_macro/rdata_out[5]``,``u_lane2/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+46.3,``u_smp_rx.frm_valid[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_valid$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+34.4,``u_lane2/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid2``,
   Out of lane 2,"hold, SS",+107.5,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   Out of lane 2,"hold, FF",+29.2,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   Into lane 3,"setup, SS",+292.2,``u_smp_rx.frm_data[48]$_DFF_P_/QN``,``u_lane3/u_frame_builder.beat_data[0]$_DFF_P_/D``,
   Into lane 3,"hold, SS",+126.9,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+66.5,``u_smp_rx.frm_valid[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_valid$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+33.3,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   Out of lane 3,"hold, SS",+125.3,``u_lane3/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[3]$_SDFF_PP0_/D``,
   Out of lane 3,"hold, FF",+37.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Sample input (smp_*, frames and packets)","setup, SS",+27.7,``smp_data[11]``,``u_smp_rx.in_data[11]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+162.7,``smp_data[55]``,``u_smp_rx.in_data[55]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+60.5,``smp_data[55]``,``u_smp_rx.in_data[55]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+121.3,``u_smp_rx.beat_data[53]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+82.0,``u_smp_rx.beat_data[51]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[51]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+33.3,``u_smp_rx.beat_data[51]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[51]$_DFF_P_/D``,
   Register block (u_regs),"setup, SS",+96.7,``u_regs.fifo_drops[9]$_SDFFE_PP0P_/QN``,``u_regs.fifo_drops[8]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, SS",+69.9,``u_regs.timeout[6]$_SDFFE_PP0P_/QN``,``u_regs.timeout[6]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, FF",+20.5,``u_pkt_dec.reg_wr_data[28]$_DFF_P_/QN``,``u_regs.epochs_aborted[12]$_SDFFE_PP0P_/D``,
   Status queue writes (register reads and events),"setup, SS",+5.7,``u_status.head[1]$_SDFF_PP0_/QN``,``u_status.queue_data[0][12]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, SS",+58.2,``u_adapt.u_acc_pipe.s2_addr[1]$_DFF_P_/QN``,``u_status.queue_field[0][1]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, FF",+24.1,``u_status.queue_data[2][3]$_DFFE_PP_/QN``,``u_status.queue_data[2][3]$_DFFE_PP_/D``,
   Loopback input (lb_*),"setup, SS",+547.5,``lb_data[21]``,``u_adapt.u_lb_framer.in_data[21]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+108.8,``lb_data[10]``,``u_adapt.u_lb_framer.in_data[10]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+40.5,``lb_data[10]``,``u_adapt.u_lb_framer.in_data[10]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+103.3,``u_status.sts_data[5]$_DFFE_PP_/QN``,``sts_data[5]``,
   Status output (sts_*),"hold, SS",+227.2,``u_status.sts_data[30]$_DFFE_PP_/QN``,``sts_data[30]``,
   Status output (sts_*),"hold, FF",+107.0,``u_status.sts_data[30]$_DFFE_PP_/QN``,``sts_data[30]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+33.3,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+273.0,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+153.2,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Reset inputs,"setup, SS",+436.1,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+309.0,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+252.2,``u_adapt.u_loop_fifo.storage[6][31]$_DFFE_PP_/QN``,``scan_out[39]``,
   "Loopback FIFO, mon_clk to core_clk","setup, SS",+495.2,``u_adapt.u_loop_fifo.storage[0][32]$_DFFE_PP_/QN``,``u_adapt.u_capture.word_kind[0]$_DFF_P_/D``,
   "Loopback FIFO, core_clk to mon_clk","setup, SS",+734.4,``u_adapt.u_loop_fifo.read_request$_SDFFE_PP1P_/QN``,``u_adapt.u_loop_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   "DAC FIFOs, core_clk to dac_clk0-3","setup, SS",+553.1,``u_lane3/u_dac_fifo.storage[8][11]$_DFFE_PP_/QN``,``u_lane3/u_dac_port.dac_data[11]$_DFFE_PP_/D``,
   "DAC FIFOs, dac_clk0-3 to core_clk","setup, SS",+739.5,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_lane1/u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains in the lanes,"setup, SS",+309.0,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane2/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane2/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+484.9,``scan_in[38]``,``u_adapt.u_window.product[43]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+16.2,``u_adapt.u_weight_out.reads_left$_SDFFE_PP0P_/QN``,``u_status.sts_data[20]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+7.2,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.line_re[6][2]$_DFF_P_/QN``,``u_wt_writer.queue_word[0][3][43]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+5.7,``u_status.head[1]$_SDFF_PP0_/QN``,``u_status.queue_data[0][12]$_DFFE_PP_/D``,
   All paths,"hold, SS",+16.2,``u_adapt.u_weight_out.reads_left$_SDFFE_PP0P_/QN``,``u_status.sts_data[20]$_DFFE_PP_/SI``,
   All paths,"hold, FF",+7.2,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.line_re[6][2]$_DFF_P_/QN``,``u_wt_writer.queue_word[0][3][43]$_DFFE_PP_/SI``,

Shift mode (``txeq``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   "Weight read, lane 0","setup, SS",+9697.0,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+116.4,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+138.3,``u_weight_ram0.u_macro/rdata_out[20]``,``u_lane0/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+9650.3,``u_weight_ram1.u_macro/rdata_out[37]``,``u_lane1/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+141.2,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+159.3,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+9674.6,``u_weight_ram2.u_macro/rdata_out[40]``,``u_lane2/u_bin_eq.m_wr[6]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+124.6,``u_weight_ram2.u_macro/rdata_out[5]``,``u_lane2/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+145.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+9662.9,``u_weight_ram3.u_macro/rdata_out[35]``,``u_lane3/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+126.9,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+147.0,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+9630.5,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+131.8,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+46.7,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+9583.7,``u_lane1/u_bin_eq.wt_raddr[1]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[1]``,estimate
   "Weight address, lane 1","hold, SS",+168.2,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+46.7,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 2","setup, SS",+9602.2,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, SS",+107.5,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 2","hold, FF",+29.2,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 3","setup, SS",+9601.3,``u_lane3/u_bin_eq.wt_raddr[0]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[0]``,estimate
   "Weight address, lane 3","hold, SS",+133.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, FF",+37.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   Accumulator add and bypass loop,"setup, SS",+9153.4,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+95.4,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+42.7,``u_adapt.u_acc_pipe.s1_data[63]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[63]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+9158.4,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[12]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+103.6,``u_adapt.u_acc_pipe.s3_sum[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+44.7,``u_adapt.u_acc_pipe.s3_sum[34]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[34]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+9137.4,``u_adapt.u_accum_ram.u_macro/rdata_out[38]``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+173.9,``u_adapt.u_accum_ram.u_macro/rdata_out[33]``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+167.6,``u_adapt.u_accum_ram.u_macro/rdata_out[32]``,``u_adapt.u_acc_pipe.s2_sum[32]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+9354.7,``u_adapt.u_acc_pipe.s0_addr[3]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[3]``,estimate
   Accumulator read address,"hold, SS",+106.7,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+32.6,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+9123.7,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_im[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_ri[20]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+43.6,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.u_butterfly.out_index[3]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_tag[3]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+13.5,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.u_butterfly.out_index[3]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_tag[3]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+9275.7,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+65.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+26.3,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+9119.9,``u_adapt.u_gradient.factor_e_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_c[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+57.8,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+22.1,``u_adapt.u_gradient.factor_addr[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[1]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+9636.4,``u_adapt.u_loop_ram.u_macro/rd_out[13]``,``u_adapt.u_gradient.slice_loop[5]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+122.7,``u_adapt.u_loop_ram.u_macro/rd_out[53]``,``u_adapt.u_gradient.slice_loop[13]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+139.8,``u_adapt.u_loop_ram.u_macro/rd_out[17]``,``u_adapt.u_gradient.slice_loop[1]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+9559.1,``u_wt_writer.ram_wen[0]$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/wen_in``,estimate
   Writes into u_weight_ram0,"hold, SS",+132.6,``u_wt_writer.ram_wdata[18]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[18]``,estimate
   Writes into u_weight_ram0,"hold, FF",+32.6,``u_wt_writer.ram_wdata[0]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[0]``,estimate
   Writes into u_weight_ram1,"setup, SS",+9610.1,``u_wt_writer.ram_wdata[66]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[20]``,estimate
   Writes into u_weight_ram1,"hold, SS",+101.8,``u_wt_writer.ram_wdata[62]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram1,"hold, FF",+11.6,``u_wt_writer.ram_wdata[62]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"setup, SS",+9587.8,``u_wt_writer.ram_waddr[11]$_DFF_P_/QN``,``u_weight_ram2.u_macro/waddr_in[1]``,estimate
   Writes into u_weight_ram2,"hold, SS",+115.2,``u_wt_writer.ram_wdata[98]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[6]``,estimate
   Writes into u_weight_ram2,"hold, FF",+20.2,``u_wt_writer.ram_wdata[98]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[6]``,estimate
   Writes into u_weight_ram3,"setup, SS",+9536.0,``u_wt_writer.ram_wdata[138]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[0]``,estimate
   Writes into u_weight_ram3,"hold, SS",+100.8,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+28.4,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+9326.3,``u_adapt.u_acc_pipe.s2_sum[60]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[60]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+103.1,``u_adapt.u_acc_pipe.s2_sum[8]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[8]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+34.0,``u_adapt.u_acc_pipe.s2_sum[8]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[8]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+9250.9,``u_adapt.u_gradient.cycle[3]$_SDFFE_PP0P_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+88.3,``u_adapt.u_capture.ref_data[44]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[44]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+23.9,``u_adapt.u_capture.ref_data[44]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[44]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+9267.9,``u_adapt.u_capture.loop_write$_SDFF_PP0_/QN``,``u_adapt.u_loop_ram.u_macro/ce_in``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+96.4,``u_adapt.u_capture.loop_data[0]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[0]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+22.6,``u_adapt.u_capture.loop_data[0]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[0]``,estimate
   Into lane 0,"setup, SS",+5584.8,``scan_in[4]``,``u_lane0/u_frame_builder.beat_data[9]$_DFF_P_/SI``,
   Into lane 0,"hold, SS",+75.0,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 0,"hold, FF",+39.2,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Out of lane 0,"setup, SS",+5505.7,``u_lane0/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   Out of lane 0,"hold, SS",+71.9,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Out of lane 0,"hold, FF",+16.1,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Into lane 1,"setup, SS",+5485.3,``scan_in[9]``,``u_lane1/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 1,"hold, SS",+60.8,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 1,"hold, FF",+34.3,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Out of lane 1,"setup, SS",+5419.2,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[15]``,
   Out of lane 1,"hold, SS",+67.9,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Out of lane 1,"hold, FF",+17.5,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Into lane 2,"setup, SS",+5374.6,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+124.6,``u_weight_ram2.u_macro/rdata_out[5]``,``u_lane2/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+46.3,``u_smp_rx.frm_valid[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_valid$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+5287.3,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   Out of lane 2,"hold, SS",+56.4,``u_lane2/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data2[11]``,
   Out of lane 2,"hold, FF",+14.3,``u_lane2/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data2[13]``,
   Into lane 3,"setup, SS",+5284.6,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+126.9,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+66.5,``u_smp_rx.frm_valid[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_valid$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+5318.1,``u_lane3/u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_re[5]$_DFF_P_/QN``,``scan_out[27]``,
   Out of lane 3,"hold, SS",+49.8,``u_lane3/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data3[13]``,
   Out of lane 3,"hold, FF",+14.6,``u_lane3/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data3[13]``,
   "Sample input (smp_*, frames and packets)","setup, SS",+5524.6,``smp_data[11]``,``u_smp_rx.in_data[11]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+159.1,``smp_data[55]``,``u_smp_rx.in_data[55]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+58.8,``smp_data[55]``,``u_smp_rx.in_data[55]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+9212.3,``u_smp_rx.beat_data[53]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+82.0,``u_smp_rx.beat_data[51]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[51]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+33.3,``u_smp_rx.beat_data[51]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[51]$_DFF_P_/D``,
   Register block (u_regs),"setup, SS",+9187.7,``u_regs.fifo_drops[9]$_SDFFE_PP0P_/QN``,``u_regs.fifo_drops[8]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, SS",+69.9,``u_regs.timeout[6]$_SDFFE_PP0P_/QN``,``u_regs.timeout[6]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, FF",+20.5,``u_pkt_dec.reg_wr_data[28]$_DFF_P_/QN``,``u_regs.epochs_aborted[12]$_SDFFE_PP0P_/D``,
   Status queue writes (register reads and events),"setup, SS",+9096.7,``u_status.head[1]$_SDFF_PP0_/QN``,``u_status.queue_data[0][12]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, SS",+58.2,``u_adapt.u_acc_pipe.s2_addr[1]$_DFF_P_/QN``,``u_status.queue_field[0][1]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, FF",+24.1,``u_status.queue_data[2][3]$_DFFE_PP_/QN``,``u_status.queue_data[2][3]$_DFFE_PP_/D``,
   Loopback input (lb_*),"setup, SS",+5605.7,``lb_data[21]``,``u_adapt.u_lb_framer.in_data[21]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+83.0,``lb_data[10]``,``u_adapt.u_lb_framer.in_data[10]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+28.4,``lb_data[10]``,``u_adapt.u_lb_framer.in_data[10]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+5514.4,``u_status.sts_data[5]$_DFFE_PP_/QN``,``sts_data[5]``,
   Status output (sts_*),"hold, SS",+226.8,``u_status.sts_data[30]$_DFFE_PP_/QN``,``sts_data[30]``,
   Status output (sts_*),"hold, FF",+107.0,``u_status.sts_data[30]$_DFFE_PP_/QN``,``sts_data[30]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+5708.4,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+49.8,``u_lane3/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data3[13]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+14.3,``u_lane2/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data2[13]``,
   Reset inputs,"setup, SS",+9527.1,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5284.6,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+60.8,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan inputs,"hold, FF",+34.3,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan outputs,"setup, SS",+5241.6,``u_adapt.u_loop_fifo.storage[6][31]$_DFFE_PP_/QN``,``scan_out[39]``,
   Scan outputs,"hold, SS",+177.1,``u_adapt.u_gradient.u_transform.g_stage[1].u_stage.u_butterfly.line_im[1][10]$_DFF_P_/QN``,``scan_out[32]``,
   Scan outputs,"hold, FF",+91.1,``u_lane0/u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_re[5]$_DFF_P_/QN``,``scan_out[3]``,
   Scan chains in the lanes,"setup, SS",+5284.6,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+30.2,``u_lane2/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane2/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane1/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane1/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+5446.7,``scan_in[38]``,``u_adapt.u_window.product[43]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+16.2,``u_adapt.u_weight_out.reads_left$_SDFFE_PP0P_/QN``,``u_status.sts_data[20]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+7.2,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.line_re[6][2]$_DFF_P_/QN``,``u_wt_writer.queue_word[0][3][43]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+5241.6,``u_adapt.u_loop_fifo.storage[6][31]$_DFFE_PP_/QN``,``scan_out[39]``,
   All paths,"hold, SS",+16.2,``u_adapt.u_weight_out.reads_left$_SDFFE_PP0P_/QN``,``u_status.sts_data[20]$_DFFE_PP_/SI``,
   All paths,"hold, FF",+7.2,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.line_re[6][2]$_DFF_P_/QN``,``u_wt_writer.queue_word[0][3][43]$_DFFE_PP_/SI``,

Lane
----

Classes of ``txeq_lane``:

.. csv-table::
   :header: Class,Modes and checks,Query
   :widths: 25 20 55

   Weight read (wt_rdata to multiplier input),"func setup/hold, shift setup/hold","``-from ports wt_rdata*, -to pins u_bin_eq.m_wr*/D u_bin_eq.m_wi*/D u_bin_eq.m_vr*/D u_bin_eq.m_vi*/D``"
   "Weight address (wt_raddr, wt_ren)","func setup/hold, shift setup/hold",``-to ports wt_raddr* wt_ren``
   "Forward transform, complex multipliers","func setup/hold, shift setup/hold",``-to pins u_fwd_transform.*u_twiddle.*/D u_fwd_transform.u_split.u_rotate.*/D``
   "Forward transform, one-word feedback (last stage)","func setup/hold, shift setup/hold",``-to pins u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_re*/D u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im*/D``
   "Inverse transform, complex multipliers","func setup/hold, shift setup/hold",``-to pins u_inv_transform.*u_twiddle.*/D u_inv_transform.u_merge.u_rotate.*/D``
   "Inverse transform, one-word feedback (first stage)","func setup/hold, shift setup/hold",``-to pins u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re*/D u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im*/D``
   Bin equalizer multipliers,"func setup/hold, shift setup/hold",``-to pins u_bin_eq.p_*/D``
   "North inputs (frm_*, wt_page, ctl_*)","func setup/hold, shift setup/hold",``-from ports frm_* wt_page ctl_*``
   "North outputs (wt_page_act, lst_*)","func setup/hold, shift setup/hold",``-to ports wt_page_act lst_*``
   "DAC outputs (dac_data, dac_valid)","func setup/hold, shift setup/hold",``-to ports dac_data* dac_valid``
   Reset inputs,"func setup, shift setup",``-from ports core_rst_n dac_rst_n``
   Scan inputs,"func setup, shift setup/hold",``-from ports scan_in*``
   Scan outputs,"func setup, shift setup/hold",``-to ports scan_out*``
   "DAC FIFO, core_clk to dac_clk",func setup,"``-from clocks core_clk, -to clocks dac_clk``"
   "DAC FIFO, dac_clk to core_clk",func setup,"``-from clocks dac_clk, -to clocks core_clk``"
   Scan chains,"func setup/hold, shift setup/hold",``-to pins */SI``
   All paths,"func setup/hold, shift setup/hold",every path

Functional mode (``txeq_lane``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   Weight read (wt_rdata to multiplier input),"setup, SS",+515.8,``wt_rdata[35]``,``u_bin_eq.m_wr[1]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, SS",+106.1,``wt_rdata[5]``,``u_bin_eq.m_vi[5]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, FF",+104.3,``wt_rdata[20]``,``u_bin_eq.m_vr[9]$_DFF_P_/D``,
   "Weight address (wt_raddr, wt_ren)","setup, SS",+512.3,``u_bin_eq.wt_raddr[1]$_SDFFE_PP0P_/QN``,``wt_raddr[1]``,
   "Weight address (wt_raddr, wt_ren)","hold, SS",+103.4,``u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``wt_raddr[2]``,
   "Weight address (wt_raddr, wt_ren)","hold, FF",+45.1,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Forward transform, complex multipliers","setup, SS",+29.4,``u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.mult_im[1]$_DFF_P_/QN``,``u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.prod_ii[19]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, SS",+40.0,``u_fwd_transform.u_split.u_rotate.product_tag[0]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[0]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, FF",+14.5,``u_fwd_transform.u_split.u_rotate.product_tag[0]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[0]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","setup, SS",+194.2,``u_fwd_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, SS",+52.4,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, FF",+20.1,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","setup, SS",+28.1,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.prod_ir[9]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_im[16]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, SS",+39.4,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.valid_pipe[1]$_SDFF_PP0_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_valid$_SDFF_PP0_/D``,
   "Inverse transform, complex multipliers","hold, FF",+12.9,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.valid_pipe[1]$_SDFF_PP0_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_valid$_SDFF_PP0_/D``,
   "Inverse transform, one-word feedback (first stage)","setup, SS",+41.3,``u_inv_transform.u_reorder.out_data[18]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][17]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, SS",+82.2,``u_inv_transform.u_reorder.out_data[32]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][15]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, FF",+35.2,``u_inv_transform.u_reorder.out_data[17]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][0]$_DFF_P_/D``,
   Bin equalizer multipliers,"setup, SS",+27.6,``u_bin_eq.m_vi[1]$_DFF_P_/QN``,``u_bin_eq.p_vi_a4[17]$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, SS",+52.7,``u_bin_eq.m_start$_DFF_P_/QN``,``u_bin_eq.p_start$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, FF",+20.1,``u_bin_eq.m_start$_DFF_P_/QN``,``u_bin_eq.p_start$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","setup, SS",+412.7,``frm_data[14]``,``u_frame_builder.beat_data[14]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, SS",+50.4,``ctl_gain[0]``,``u_frame_builder.beat_gain[0]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, FF",+14.6,``frm_data[7]``,``u_frame_builder.beat_data[7]$_DFF_P_/D``,
   "North outputs (wt_page_act, lst_*)","setup, SS",+321.0,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   "North outputs (wt_page_act, lst_*)","hold, SS",+106.4,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "North outputs (wt_page_act, lst_*)","hold, FF",+45.6,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "DAC outputs (dac_data, dac_valid)","setup, SS",+19.8,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   "DAC outputs (dac_data, dac_valid)","hold, SS",+213.3,``u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data[13]``,
   "DAC outputs (dac_data, dac_valid)","hold, FF",+115.0,``u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data[13]``,
   Reset inputs,"setup, SS",+857.8,``core_rst_n``,``u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+772.5,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+688.0,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   "DAC FIFO, core_clk to dac_clk","setup, SS",+553.1,``u_dac_fifo.storage[8][11]$_DFFE_PP_/QN``,``u_dac_port.dac_data[11]$_DFFE_PP_/D``,
   "DAC FIFO, dac_clk to core_clk","setup, SS",+739.5,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains,"setup, SS",+655.3,``u_inv_transform.u_merge.u_rotate.data_im[4]$_DFF_P_/QN``,``u_inv_transform.u_merge.u_rotate.data_im[2]$_DFF_P_/SI``,
   Scan chains,"hold, SS",+30.2,``u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains,"hold, FF",+8.3,``u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_bin_eq.q_im[11]$_DFF_P_/SI``,
   All paths,"setup, SS",+19.8,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   All paths,"hold, SS",+30.2,``u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   All paths,"hold, FF",+8.3,``u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_bin_eq.q_im[11]$_DFF_P_/SI``,

Shift mode (``txeq_lane``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   Weight read (wt_rdata to multiplier input),"setup, SS",+5856.8,``wt_rdata[35]``,``u_bin_eq.m_wr[1]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, SS",+106.2,``wt_rdata[5]``,``u_bin_eq.m_vi[5]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, FF",+104.3,``wt_rdata[20]``,``u_bin_eq.m_vr[9]$_DFF_P_/D``,
   "Weight address (wt_raddr, wt_ren)","setup, SS",+5788.5,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Weight address (wt_raddr, wt_ren)","hold, SS",+104.6,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Weight address (wt_raddr, wt_ren)","hold, FF",+45.2,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Forward transform, complex multipliers","setup, SS",+9120.4,``u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.mult_im[1]$_DFF_P_/QN``,``u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.prod_ii[19]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, SS",+40.0,``u_fwd_transform.u_split.u_rotate.product_tag[0]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[0]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, FF",+14.5,``u_fwd_transform.u_split.u_rotate.product_tag[0]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[0]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","setup, SS",+9285.2,``u_fwd_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, SS",+52.4,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, FF",+20.1,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","setup, SS",+9119.1,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.prod_ir[9]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_im[16]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, SS",+39.4,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.valid_pipe[1]$_SDFF_PP0_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_valid$_SDFF_PP0_/D``,
   "Inverse transform, complex multipliers","hold, FF",+12.9,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.valid_pipe[1]$_SDFF_PP0_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.out_valid$_SDFF_PP0_/D``,
   "Inverse transform, one-word feedback (first stage)","setup, SS",+9132.3,``u_inv_transform.u_reorder.out_data[18]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][17]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, SS",+82.2,``u_inv_transform.u_reorder.out_data[32]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][15]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, FF",+35.2,``u_inv_transform.u_reorder.out_data[17]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][0]$_DFF_P_/D``,
   Bin equalizer multipliers,"setup, SS",+9118.6,``u_bin_eq.m_vi[1]$_DFF_P_/QN``,``u_bin_eq.p_vi_a4[17]$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, SS",+52.7,``u_bin_eq.m_start$_DFF_P_/QN``,``u_bin_eq.p_start$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, FF",+20.1,``u_bin_eq.m_start$_DFF_P_/QN``,``u_bin_eq.p_start$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","setup, SS",+5803.8,``frm_data[14]``,``u_frame_builder.beat_data[14]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, SS",+50.5,``ctl_gain[0]``,``u_frame_builder.beat_gain[0]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, FF",+14.6,``frm_data[7]``,``u_frame_builder.beat_data[7]$_DFF_P_/D``,
   "North outputs (wt_page_act, lst_*)","setup, SS",+5712.1,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   "North outputs (wt_page_act, lst_*)","hold, SS",+106.5,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "North outputs (wt_page_act, lst_*)","hold, FF",+45.7,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "DAC outputs (dac_data, dac_valid)","setup, SS",+5835.0,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   "DAC outputs (dac_data, dac_valid)","hold, SS",+51.3,``u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data[13]``,
   "DAC outputs (dac_data, dac_valid)","hold, FF",+16.7,``u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data[13]``,
   Reset inputs,"setup, SS",+9948.8,``core_rst_n``,``u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5806.1,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+32.8,``scan_in[7]``,``u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan inputs,"hold, FF",+13.4,``scan_in[5]``,``u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+5722.2,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   Scan outputs,"hold, SS",+84.8,``u_fwd_transform.g_stage[1].u_stage.u_butterfly.line_re[1][5]$_DFF_P_/QN``,``scan_out[2]``,
   Scan outputs,"hold, FF",+34.4,``u_fwd_transform.g_stage[1].u_stage.u_butterfly.line_re[1][5]$_DFF_P_/QN``,``scan_out[2]``,
   Scan chains,"setup, SS",+5806.1,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan chains,"hold, SS",+30.2,``u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains,"hold, FF",+8.3,``u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_bin_eq.q_im[11]$_DFF_P_/SI``,
   All paths,"setup, SS",+5712.1,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   All paths,"hold, SS",+30.2,``u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   All paths,"hold, FF",+8.3,``u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_bin_eq.q_im[11]$_DFF_P_/SI``,

Classes within 10 ps of zero
----------------------------

Each row is the worst path of a class whose slack is under 10 ps. Stages counts
the cells after the startpoint. The start arrival is the launch clock's latency
plus the register's clock to output, or the port's input delay. Cell and wire
delay are summed along the data path. The skew is the launch clock's latency
less the capture clock's, both with their derates, and the last column is the
register's setup or hold time. All are in ps.

.. csv-table::
   :header: Level,Class,Check,Slack,Stages,Start arrival,Cells,Wires,Clock skew,Capture clock,Setup or hold
   :widths: 8 16 10 7 6 8 7 7 8 8 8

   ``txeq``,Status queue writes (register reads and events),"func setup, SS",+5.7,28,560.3,740.1,8.3,70.3,414.4,17.0
   ``txeq``,All paths,"func setup, SS",+5.7,28,560.3,740.1,8.3,70.3,414.4,17.0
   ``txeq``,Scan chains in the lanes,"func hold, FF",+8.3,0,297.2,0.0,0.1,-15.6,312.1,6.9
   ``txeq``,Scan chains of the top,"func hold, FF",+7.2,0,297.7,0.0,1.8,-27.2,301.2,6.5
   ``txeq``,All paths,"func hold, FF",+7.2,0,297.7,0.0,1.8,-27.2,301.2,6.5
   ``txeq``,Scan chains in the lanes,"shift hold, FF",+8.3,0,289.4,0.0,0.1,-15.6,305.2,6.9
   ``txeq``,Scan chains of the top,"shift hold, FF",+7.2,0,298.7,0.0,1.8,-27.2,304.0,6.5
   ``txeq``,All paths,"shift hold, FF",+7.2,0,298.7,0.0,1.8,-27.2,304.0,6.5
   ``txeq_lane``,Scan chains,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,Scan chains,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9

Inputs
------

SHA-256 of the netlists and parasitics that run release-1.3 read:

.. csv-table::
   :header: File,"SHA-256, first 16 digits"
   :widths: 70 30

   ``build/signoff/txeq_fifo_drops/layout/final.v``,``39c8c4c6f9232f3a``
   ``build/signoff/txeq_lane/layout/final.v``,``d5ecde9c024fc619``
   ``build/signoff/txeq_fifo_drops/parasitics/FF.spef``,``a318d99b5a62c33c``
   ``build/signoff/txeq_fifo_drops/parasitics/SS.spef``,``a318d99b5a62c33c``
   ``build/signoff/txeq_fifo_drops/parasitics/TT.spef``,``a318d99b5a62c33c``
   ``build/signoff/txeq_lane/parasitics/FF.spef``,``4ed67872981194be``
   ``build/signoff/txeq_lane/parasitics/SS.spef``,``4ed67872981194be``
   ``build/signoff/txeq_lane/parasitics/TT.spef``,``4ed67872981194be``
