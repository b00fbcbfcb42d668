.. Written by scripts/path_classes_doc.py from the reports of 'make path-classes CLASSES_RUN=release-1.1'; edit the generator, not this file.

Slack by path class
===================

The tables give the worst slack of each path class, from run release-1.1. The top is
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

   "Weight read, lane 0","setup, SS",+595.5,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+113.6,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+139.6,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+571.8,``u_weight_ram1.u_macro/rdata_out[37]``,``u_lane1/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+132.0,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+152.2,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+611.7,``u_weight_ram2.u_macro/rdata_out[35]``,``u_lane2/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+110.4,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+133.2,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+618.2,``u_weight_ram3.u_macro/rdata_out[35]``,``u_lane3/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+109.5,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+133.1,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+535.1,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+119.0,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+36.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+522.5,``u_lane1/u_bin_eq.wt_raddr[3]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[3]``,estimate
   "Weight address, lane 1","hold, SS",+124.3,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+32.8,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","setup, SS",+533.9,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+139.2,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, FF",+52.5,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","setup, SS",+531.0,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, SS",+138.2,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","hold, FF",+51.7,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   Accumulator add and bypass loop,"setup, SS",+61.4,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+98.6,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+42.9,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+90.2,``u_adapt.u_acc_pipe.s2_sum[37]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+127.0,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+55.6,``u_adapt.u_acc_pipe.s3_sum[34]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[34]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+79.3,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[4]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+171.8,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+165.4,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+367.1,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+242.3,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+88.8,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+24.9,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[21]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+43.6,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+15.6,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+169.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+60.9,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[10]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][10]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+23.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+29.7,``u_adapt.u_gradient.factor_e_im[3]$_DFF_P_/QN``,``u_adapt.u_gradient.product_b[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+75.3,``u_adapt.u_gradient.factor_valid$_SDFF_PP0_/QN``,``u_adapt.u_gradient.product_valid$_SDFF_PP0_/D``,
   Gradient multipliers,"hold, FF",+26.6,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+553.5,``u_adapt.u_loop_ram.u_macro/rd_out[46]``,``u_adapt.u_gradient.slice_loop[14]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+120.2,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+129.2,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+458.8,``u_wt_writer.ram_wdata[1]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[1]``,estimate
   Writes into u_weight_ram0,"hold, SS",+123.2,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram0,"hold, FF",+37.6,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram1,"setup, SS",+494.4,``u_wt_writer.ram_wdata[54]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram1,"hold, SS",+83.7,``u_wt_writer.ram_wdata[61]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[15]``,estimate
   Writes into u_weight_ram1,"hold, FF",+23.2,``u_wt_writer.ram_wdata[88]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[42]``,estimate
   Writes into u_weight_ram2,"setup, SS",+536.0,``u_wt_writer.ram_wdata[96]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[4]``,estimate
   Writes into u_weight_ram2,"hold, SS",+96.4,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"hold, FF",+26.0,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram3,"setup, SS",+451.7,``u_wt_writer.ram_wdata[165]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[27]``,estimate
   Writes into u_weight_ram3,"hold, SS",+119.7,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+31.7,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+173.9,``u_adapt.u_acc_pipe.s2_sum[12]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[12]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+128.2,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.9,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+204.4,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+79.8,``u_adapt.u_capture.ref_data[6]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[6]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+20.6,``u_adapt.u_capture.ref_data[6]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[6]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+217.0,``u_adapt.u_gradient.cycle[1]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+101.1,``u_adapt.u_capture.loop_data[8]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[8]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+30.5,``u_adapt.u_capture.loop_data[8]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[8]``,estimate
   Into lane 0,"setup, SS",+379.1,``u_wt_writer.wt_page$_SDFFE_PP0P_/QN``,``u_lane0/u_frame_builder.beat_page$_SDFF_PP0_/D``,
   Into lane 0,"hold, SS",+113.6,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 0,"hold, FF",+47.3,``u_smp_rx.frm_data[13]$_DFF_P_/QN``,``u_lane0/u_frame_builder.beat_data[13]$_DFF_P_/D``,
   Out of lane 0,"setup, SS",+33.1,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   Out of lane 0,"hold, SS",+119.0,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Out of lane 0,"hold, FF",+36.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Into lane 1,"setup, SS",+406.1,``u_smp_rx.frm_data[31]$_DFF_P_/QN``,``u_lane1/u_frame_builder.beat_data[15]$_DFF_P_/D``,
   Into lane 1,"hold, SS",+132.0,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 1,"hold, FF",+69.6,``u_smp_rx.frm_start[1]$_SDFF_PP0_/QN``,``u_lane1/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 1,"setup, SS",+34.3,``u_lane1/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid1``,
   Out of lane 1,"hold, SS",+113.7,``u_lane1/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[1]$_SDFF_PP0_/D``,
   Out of lane 1,"hold, FF",+32.8,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   Into lane 2,"setup, SS",+385.6,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+110.4,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+57.0,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+33.6,``u_lane2/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid2``,
   Out of lane 2,"hold, SS",+98.0,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Out of lane 2,"hold, FF",+40.5,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Into lane 3,"setup, SS",+294.1,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+109.5,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+60.3,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+33.9,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   Out of lane 3,"hold, SS",+120.6,``u_lane3/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[3]$_SDFF_PP0_/D``,
   Out of lane 3,"hold, FF",+51.7,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Sample input (smp_*, frames and packets)","setup, SS",+79.3,``smp_data[12]``,``u_smp_rx.in_data[12]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+106.0,``smp_data[50]``,``u_smp_rx.in_data[50]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+40.8,``smp_data[50]``,``u_smp_rx.in_data[50]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+195.2,``u_smp_rx.beat_data[34]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+62.8,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+25.6,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Loopback input (lb_*),"setup, SS",+546.7,``lb_data[25]``,``u_adapt.u_lb_framer.in_data[25]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+136.8,``lb_data[13]``,``u_adapt.u_lb_framer.in_data[13]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+53.7,``lb_data[11]``,``u_adapt.u_lb_framer.in_data[11]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+109.8,``u_status.sts_data[26]$_DFFE_PP_/QN``,``sts_data[26]``,
   Status output (sts_*),"hold, SS",+217.7,``u_status.sts_valid$_SDFF_PP0_/QN``,``sts_valid``,
   Status output (sts_*),"hold, FF",+113.0,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+33.1,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+273.1,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+153.3,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Reset inputs,"setup, SS",+423.7,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+294.1,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+318.8,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   "Loopback FIFO, mon_clk to core_clk","setup, SS",+541.7,``u_adapt.u_loop_fifo.storage[0][22]$_DFFE_PP_/QN``,``u_adapt.u_capture.word_data[22]$_DFF_P_/D``,
   "Loopback FIFO, core_clk to mon_clk","setup, SS",+681.7,``u_adapt.u_loop_fifo.read_request$_SDFFE_PP1P_/QN``,``u_adapt.u_loop_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   "DAC FIFOs, core_clk to dac_clk0-3","setup, SS",+553.1,``u_lane2/u_dac_fifo.storage[8][11]$_DFFE_PP_/QN``,``u_lane2/u_dac_port.dac_data[11]$_DFFE_PP_/D``,
   "DAC FIFOs, dac_clk0-3 to core_clk","setup, SS",+739.5,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_lane1/u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains in the lanes,"setup, SS",+294.1,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane0/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane0/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+451.7,``scan_in[38]``,``u_adapt.u_window.upper_addend[23]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, SS",+30.5,``u_adapt.u_window.partial[0][0]$_DFF_P_/QN``,``u_adapt.u_window.sum_low[28]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+11.1,``u_adapt.u_loop_fifo.storage[10][29]$_DFFE_PP_/QN``,``u_adapt.u_loop_fifo.storage[15][4]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+24.9,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[21]$_DFF_P_/D``,
   All paths,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   All paths,"hold, FF",+8.3,``u_lane0/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane0/u_bin_eq.q_im[11]$_DFF_P_/SI``,

Shift mode (``txeq``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   "Weight read, lane 0","setup, SS",+9686.5,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+113.6,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+139.6,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+9662.8,``u_weight_ram1.u_macro/rdata_out[37]``,``u_lane1/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+132.0,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+152.2,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+9702.7,``u_weight_ram2.u_macro/rdata_out[35]``,``u_lane2/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+110.4,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+133.2,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+9709.2,``u_weight_ram3.u_macro/rdata_out[35]``,``u_lane3/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+109.5,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+133.1,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+9626.1,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+119.0,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+36.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+9613.5,``u_lane1/u_bin_eq.wt_raddr[3]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[3]``,estimate
   "Weight address, lane 1","hold, SS",+124.3,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+32.8,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","setup, SS",+9624.9,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+139.2,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, FF",+52.5,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","setup, SS",+9622.0,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, SS",+138.2,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","hold, FF",+51.7,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   Accumulator add and bypass loop,"setup, SS",+9152.4,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+98.6,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+42.9,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+9181.2,``u_adapt.u_acc_pipe.s2_sum[37]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+127.0,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+55.6,``u_adapt.u_acc_pipe.s3_sum[34]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[34]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+9170.3,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[4]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+171.8,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+165.4,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+9458.1,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+242.3,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+88.8,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+9115.9,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[21]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+43.6,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+15.6,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+9260.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+60.9,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[10]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][10]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+23.2,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+9120.7,``u_adapt.u_gradient.factor_e_im[3]$_DFF_P_/QN``,``u_adapt.u_gradient.product_b[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+75.3,``u_adapt.u_gradient.factor_valid$_SDFF_PP0_/QN``,``u_adapt.u_gradient.product_valid$_SDFF_PP0_/D``,
   Gradient multipliers,"hold, FF",+26.6,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+9644.5,``u_adapt.u_loop_ram.u_macro/rd_out[46]``,``u_adapt.u_gradient.slice_loop[14]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+120.2,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+129.2,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+9549.8,``u_wt_writer.ram_wdata[1]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[1]``,estimate
   Writes into u_weight_ram0,"hold, SS",+123.2,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram0,"hold, FF",+37.6,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram1,"setup, SS",+9585.4,``u_wt_writer.ram_wdata[54]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram1,"hold, SS",+83.7,``u_wt_writer.ram_wdata[61]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[15]``,estimate
   Writes into u_weight_ram1,"hold, FF",+23.2,``u_wt_writer.ram_wdata[88]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[42]``,estimate
   Writes into u_weight_ram2,"setup, SS",+9627.0,``u_wt_writer.ram_wdata[96]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[4]``,estimate
   Writes into u_weight_ram2,"hold, SS",+96.4,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"hold, FF",+26.0,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram3,"setup, SS",+9542.7,``u_wt_writer.ram_wdata[165]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[27]``,estimate
   Writes into u_weight_ram3,"hold, SS",+119.7,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+31.7,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+9264.9,``u_adapt.u_acc_pipe.s2_sum[12]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[12]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+128.2,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.9,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+9295.4,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+79.8,``u_adapt.u_capture.ref_data[6]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[6]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+20.6,``u_adapt.u_capture.ref_data[6]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[6]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+9308.0,``u_adapt.u_gradient.cycle[1]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+101.1,``u_adapt.u_capture.loop_data[8]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[8]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+30.5,``u_adapt.u_capture.loop_data[8]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[8]``,estimate
   Into lane 0,"setup, SS",+5624.8,``scan_in[1]``,``u_lane0/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 0,"hold, SS",+13.7,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 0,"hold, FF",+8.8,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Out of lane 0,"setup, SS",+5529.9,``u_lane0/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   Out of lane 0,"hold, SS",+47.5,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Out of lane 0,"hold, FF",+7.1,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Into lane 1,"setup, SS",+5461.4,``scan_in[9]``,``u_lane1/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 1,"hold, SS",+110.7,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 1,"hold, FF",+57.7,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Out of lane 1,"setup, SS",+5457.0,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[15]``,
   Out of lane 1,"hold, SS",+41.0,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Out of lane 1,"hold, FF",+6.4,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Into lane 2,"setup, SS",+5370.1,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+110.4,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+57.0,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+5300.3,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   Out of lane 2,"hold, SS",+32.3,``u_lane2/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data2[11]``,
   Out of lane 2,"hold, FF",+4.9,``u_lane2/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data2[13]``,
   Into lane 3,"setup, SS",+5289.0,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+109.5,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+60.3,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+5319.2,``u_lane3/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[31]``,
   Out of lane 3,"hold, SS",+40.3,``u_lane3/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data3[11]``,
   Out of lane 3,"hold, FF",+12.5,``u_lane3/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data3[13]``,
   "Sample input (smp_*, frames and packets)","setup, SS",+5576.5,``smp_data[12]``,``u_smp_rx.in_data[12]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+102.4,``smp_data[50]``,``u_smp_rx.in_data[50]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+39.1,``smp_data[50]``,``u_smp_rx.in_data[50]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+9286.2,``u_smp_rx.beat_data[34]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+62.8,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+25.6,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Loopback input (lb_*),"setup, SS",+5612.4,``lb_data[25]``,``u_adapt.u_lb_framer.in_data[25]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+117.0,``lb_data[13]``,``u_adapt.u_lb_framer.in_data[13]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+42.7,``lb_data[11]``,``u_adapt.u_lb_framer.in_data[11]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+5520.8,``u_status.sts_data[26]$_DFFE_PP_/QN``,``sts_data[26]``,
   Status output (sts_*),"hold, SS",+217.5,``u_status.sts_valid$_SDFF_PP0_/QN``,``sts_valid``,
   Status output (sts_*),"hold, FF",+113.0,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+5746.8,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+32.3,``u_lane2/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data2[11]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+4.9,``u_lane2/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data2[13]``,
   Reset inputs,"setup, SS",+9514.7,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5289.0,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+13.7,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan inputs,"hold, FF",+8.8,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+5300.3,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   Scan outputs,"hold, SS",+186.1,``u_lane0/u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_re[5]$_DFF_P_/QN``,``scan_out[3]``,
   Scan outputs,"hold, FF",+90.4,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_im[2]$_DFF_P_/QN``,``scan_out[32]``,
   Scan chains in the lanes,"setup, SS",+5289.0,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+13.7,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane3/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane3/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+5443.8,``scan_in[38]``,``u_adapt.u_window.upper_addend[23]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, SS",+30.5,``u_adapt.u_window.partial[0][0]$_DFF_P_/QN``,``u_adapt.u_window.sum_low[28]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+11.1,``u_adapt.u_loop_fifo.storage[10][29]$_DFFE_PP_/QN``,``u_adapt.u_loop_fifo.storage[15][4]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+5289.0,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   All paths,"hold, SS",+13.7,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   All paths,"hold, FF",+4.9,``u_lane2/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data2[13]``,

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

   ``txeq``,Scan chains in the lanes,"func hold, FF",+8.3,0,267.5,0.0,0.1,-15.6,277.9,6.9
   ``txeq``,All paths,"func hold, FF",+8.3,0,267.5,0.0,0.1,-15.6,277.9,6.9
   ``txeq``,Into lane 0,"shift hold, FF",+8.8,3,237.6,60.0,6.6,-288.4,278.4,6.9
   ``txeq``,Out of lane 0,"shift hold, FF",+7.1,3,266.8,25.3,1.8,0.0,278.5,0.0
   ``txeq``,Out of lane 1,"shift hold, FF",+6.4,3,266.1,25.3,1.8,0.0,278.5,0.0
   ``txeq``,Out of lane 2,"shift hold, FF",+4.9,3,264.5,25.3,1.9,0.0,278.5,0.0
   ``txeq``,"DAC outputs (dac_data*, dac_valid*)","shift hold, FF",+4.9,3,264.5,25.3,1.9,0.0,278.5,0.0
   ``txeq``,Scan inputs,"shift hold, FF",+8.8,3,237.6,60.0,6.6,-288.4,278.4,6.9
   ``txeq``,Scan chains in the lanes,"shift hold, FF",+8.3,0,279.0,0.0,0.1,-15.6,293.0,6.9
   ``txeq``,All paths,"shift hold, FF",+4.9,3,264.5,25.3,1.9,0.0,278.5,0.0
   ``txeq_lane``,Scan chains,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,Scan chains,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9

Inputs
------

SHA-256 of the netlists and parasitics that run release-1.1 read:

.. csv-table::
   :header: File,"SHA-256, first 16 digits"
   :widths: 70 30

   ``build/signoff/txeq/layout/final.v``,``54d1bf6582d236db``
   ``build/signoff/txeq_lane/layout/final.v``,``d5ecde9c024fc619``
   ``build/signoff/txeq/parasitics/FF.spef``,``c040f4c3a180a60d``
   ``build/signoff/txeq/parasitics/SS.spef``,``c040f4c3a180a60d``
   ``build/signoff/txeq/parasitics/TT.spef``,``c040f4c3a180a60d``
   ``build/signoff/txeq_lane/parasitics/FF.spef``,``638d0abe2f502f8b``
   ``build/signoff/txeq_lane/parasitics/SS.spef``,``638d0abe2f502f8b``
   ``build/signoff/txeq_lane/parasitics/TT.spef``,``638d0abe2f502f8b``
