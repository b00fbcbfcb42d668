.. Written by scripts/path_classes_doc.py from the reports of 'make path-classes CLASSES_RUN=release-1.0'; edit the generator, not this file.

Slack by path class
===================

The tables give the worst slack of each path class, from run release-1.0. The top is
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

   "Weight read, lane 0","setup, SS",+594.7,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+113.7,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+140.1,``u_weight_ram0.u_macro/rdata_out[3]``,``u_lane0/u_bin_eq.m_vi[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+569.9,``u_weight_ram1.u_macro/rdata_out[35]``,``u_lane1/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+133.7,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+154.0,``u_weight_ram1.u_macro/rdata_out[20]``,``u_lane1/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+614.2,``u_weight_ram2.u_macro/rdata_out[35]``,``u_lane2/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+111.0,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+133.7,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+616.8,``u_weight_ram3.u_macro/rdata_out[37]``,``u_lane3/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+109.7,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+132.7,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+535.6,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+119.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+36.5,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+494.1,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, SS",+125.2,``u_lane1/u_bin_eq.wt_raddr[3]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[3]``,estimate
   "Weight address, lane 1","hold, FF",+32.5,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 2","setup, SS",+533.8,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+139.7,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, FF",+52.7,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","setup, SS",+534.1,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, SS",+138.3,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","hold, FF",+51.8,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   Accumulator add and bypass loop,"setup, SS",+78.2,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+101.5,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+44.7,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+86.4,``u_adapt.u_acc_pipe.s2_sum[3]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+122.9,``u_adapt.u_acc_pipe.s3_sum[35]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[36]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+53.4,``u_adapt.u_acc_pipe.s3_sum[35]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[36]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+75.0,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+170.5,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+164.5,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+367.9,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+248.4,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+91.8,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+26.8,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[18]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+44.0,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+15.7,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+169.8,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+60.1,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+21.7,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+30.2,``u_adapt.u_gradient.factor_e_im[3]$_DFF_P_/QN``,``u_adapt.u_gradient.product_b[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+75.0,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+26.8,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+554.9,``u_adapt.u_loop_ram.u_macro/rd_out[46]``,``u_adapt.u_gradient.slice_loop[14]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+121.1,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+130.5,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+462.1,``u_wt_writer.ram_wdata[2]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[2]``,estimate
   Writes into u_weight_ram0,"hold, SS",+120.4,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram0,"hold, FF",+36.3,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram1,"setup, SS",+503.3,``u_wt_writer.ram_wdata[54]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram1,"hold, SS",+83.8,``u_wt_writer.ram_wdata[61]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[15]``,estimate
   Writes into u_weight_ram1,"hold, FF",+23.8,``u_wt_writer.ram_wdata[88]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[42]``,estimate
   Writes into u_weight_ram2,"setup, SS",+532.3,``u_wt_writer.ram_wdata[113]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[21]``,estimate
   Writes into u_weight_ram2,"hold, SS",+94.9,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"hold, FF",+25.2,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram3,"setup, SS",+447.4,``u_wt_writer.ram_wdata[165]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[27]``,estimate
   Writes into u_weight_ram3,"hold, SS",+123.3,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+34.3,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+179.8,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[58]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+128.1,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.4,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+218.1,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+83.3,``u_adapt.u_capture.ref_data[34]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[34]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+22.3,``u_adapt.u_capture.ref_data[34]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[34]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+215.4,``u_adapt.u_gradient.cycle[1]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+100.8,``u_adapt.u_capture.loop_data[57]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[57]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+29.5,``u_adapt.u_capture.loop_data[57]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[57]``,estimate
   Into lane 0,"setup, SS",+365.2,``u_wt_writer.wt_page$_SDFFE_PP0P_/QN``,``u_lane0/u_frame_builder.beat_page$_SDFF_PP0_/D``,
   Into lane 0,"hold, SS",+113.7,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 0,"hold, FF",+47.2,``u_smp_rx.frm_data[13]$_DFF_P_/QN``,``u_lane0/u_frame_builder.beat_data[13]$_DFF_P_/D``,
   Out of lane 0,"setup, SS",+34.4,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   Out of lane 0,"hold, SS",+119.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Out of lane 0,"hold, FF",+36.5,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Into lane 1,"setup, SS",+390.3,``u_smp_rx.frm_data[31]$_DFF_P_/QN``,``u_lane1/u_frame_builder.beat_data[15]$_DFF_P_/D``,
   Into lane 1,"hold, SS",+133.7,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 1,"hold, FF",+73.0,``u_smp_rx.frm_start[1]$_SDFF_PP0_/QN``,``u_lane1/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 1,"setup, SS",+34.7,``u_lane1/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid1``,
   Out of lane 1,"hold, SS",+112.6,``u_lane1/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[1]$_SDFF_PP0_/D``,
   Out of lane 1,"hold, FF",+32.5,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   Into lane 2,"setup, SS",+378.9,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+111.0,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+58.2,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+34.3,``u_lane2/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid2``,
   Out of lane 2,"hold, SS",+97.5,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Out of lane 2,"hold, FF",+39.6,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Into lane 3,"setup, SS",+304.1,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+109.7,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+62.3,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+33.8,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   Out of lane 3,"hold, SS",+118.4,``u_lane3/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[3]$_SDFF_PP0_/D``,
   Out of lane 3,"hold, FF",+51.8,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Sample input (smp_*, frames and packets)","setup, SS",+77.0,``smp_data[6]``,``u_smp_rx.in_data[6]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+107.7,``smp_data[15]``,``u_smp_rx.in_data[15]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+41.4,``smp_data[15]``,``u_smp_rx.in_data[15]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+155.0,``u_smp_rx.beat_data[34]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+63.6,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+26.7,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Loopback input (lb_*),"setup, SS",+448.1,``lb_data[25]``,``u_adapt.u_lb_framer.in_data[25]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+172.7,``lb_data[6]``,``u_adapt.u_lb_framer.in_data[6]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+72.9,``lb_data[6]``,``u_adapt.u_lb_framer.in_data[6]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+109.5,``u_status.sts_data[24]$_DFFE_PP_/QN``,``sts_data[24]``,
   Status output (sts_*),"hold, SS",+221.9,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   Status output (sts_*),"hold, FF",+113.2,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+33.8,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+272.7,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+153.1,``u_lane1/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data1[13]``,
   Reset inputs,"setup, SS",+407.3,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+254.4,``scan_in[39]``,``u_adapt.u_lb_framer.held_data[24]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+325.8,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[6]$_DFF_P_/QN``,``scan_out[16]``,
   "Loopback FIFO, mon_clk to core_clk","setup, SS",+538.0,``u_adapt.u_loop_fifo.storage[12][23]$_DFFE_PP_/QN``,``u_adapt.u_capture.word_data[23]$_DFF_P_/D``,
   "Loopback FIFO, core_clk to mon_clk","setup, SS",+679.3,``u_adapt.u_loop_fifo.read_request$_SDFFE_PP1P_/QN``,``u_adapt.u_loop_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   "DAC FIFOs, core_clk to dac_clk0-3","setup, SS",+553.1,``u_lane2/u_dac_fifo.storage[8][11]$_DFFE_PP_/QN``,``u_lane2/u_dac_port.dac_data[11]$_DFFE_PP_/D``,
   "DAC FIFOs, dac_clk0-3 to core_clk","setup, SS",+739.5,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_lane1/u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains in the lanes,"setup, SS",+304.1,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane2/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane2/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+254.4,``scan_in[39]``,``u_adapt.u_lb_framer.held_data[24]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+30.9,``u_adapt.u_window.product[9]$_DFF_P_/QN``,``u_adapt.u_window.total[19]$_DFF_P_/SI``,
   Scan chains of the top,"hold, FF",+10.9,``u_adapt.u_window.product[9]$_DFF_P_/QN``,``u_adapt.u_window.total[19]$_DFF_P_/SI``,
   All paths,"setup, SS",+26.8,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[18]$_DFF_P_/D``,
   All paths,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   All paths,"hold, FF",+8.3,``u_lane2/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane2/u_bin_eq.q_im[11]$_DFF_P_/SI``,

Shift mode (``txeq``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   "Weight read, lane 0","setup, SS",+9685.7,``u_weight_ram0.u_macro/rdata_out[35]``,``u_lane0/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+113.7,``u_weight_ram0.u_macro/rdata_out[5]``,``u_lane0/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+140.1,``u_weight_ram0.u_macro/rdata_out[3]``,``u_lane0/u_bin_eq.m_vi[3]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+9660.9,``u_weight_ram1.u_macro/rdata_out[35]``,``u_lane1/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+133.7,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+154.0,``u_weight_ram1.u_macro/rdata_out[20]``,``u_lane1/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+9705.2,``u_weight_ram2.u_macro/rdata_out[35]``,``u_lane2/u_bin_eq.m_wr[1]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+111.0,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+133.7,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+9707.8,``u_weight_ram3.u_macro/rdata_out[37]``,``u_lane3/u_bin_eq.m_wr[3]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+109.7,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+132.7,``u_weight_ram3.u_macro/rdata_out[20]``,``u_lane3/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+9626.6,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+119.3,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 0","hold, FF",+36.5,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","setup, SS",+9585.1,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, SS",+125.2,``u_lane1/u_bin_eq.wt_raddr[3]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[3]``,estimate
   "Weight address, lane 1","hold, FF",+32.5,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 2","setup, SS",+9624.8,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+139.7,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","hold, FF",+52.7,``u_lane2/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","setup, SS",+9625.1,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, SS",+138.3,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 3","hold, FF",+51.8,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   Accumulator add and bypass loop,"setup, SS",+9169.2,``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+101.5,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+44.7,``u_adapt.u_acc_pipe.s1_data[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+9177.4,``u_adapt.u_acc_pipe.s2_sum[3]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+122.9,``u_adapt.u_acc_pipe.s3_sum[35]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[36]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+53.4,``u_adapt.u_acc_pipe.s3_sum[35]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[36]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+9166.0,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+170.5,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+164.5,``u_adapt.u_accum_ram.u_macro/rdata_out[2]``,``u_adapt.u_acc_pipe.s2_sum[2]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+9458.9,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+248.4,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+91.8,``u_adapt.u_acc_pipe.s0_clear$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+9117.8,``u_adapt.u_gradient.u_transform.u_split.u_rotate.mult_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.prod_rr[18]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+44.0,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+15.7,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.u_butterfly.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_im[8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+9260.8,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+60.1,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+21.7,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[8]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][8]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+9121.2,``u_adapt.u_gradient.factor_e_im[3]$_DFF_P_/QN``,``u_adapt.u_gradient.product_b[26]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+75.0,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+26.8,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+9645.9,``u_adapt.u_loop_ram.u_macro/rd_out[46]``,``u_adapt.u_gradient.slice_loop[14]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+121.1,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+130.5,``u_adapt.u_loop_ram.u_macro/rd_out[18]``,``u_adapt.u_gradient.slice_loop[2]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+9553.1,``u_wt_writer.ram_wdata[2]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[2]``,estimate
   Writes into u_weight_ram0,"hold, SS",+120.4,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram0,"hold, FF",+36.3,``u_wt_writer.ram_waddr[4]$_DFF_P_/QN``,``u_weight_ram0.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram1,"setup, SS",+9594.3,``u_wt_writer.ram_wdata[54]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram1,"hold, SS",+83.8,``u_wt_writer.ram_wdata[61]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[15]``,estimate
   Writes into u_weight_ram1,"hold, FF",+23.8,``u_wt_writer.ram_wdata[88]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[42]``,estimate
   Writes into u_weight_ram2,"setup, SS",+9623.3,``u_wt_writer.ram_wdata[113]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[21]``,estimate
   Writes into u_weight_ram2,"hold, SS",+94.9,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram2,"hold, FF",+25.2,``u_wt_writer.ram_wdata[108]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[16]``,estimate
   Writes into u_weight_ram3,"setup, SS",+9538.4,``u_wt_writer.ram_wdata[165]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[27]``,estimate
   Writes into u_weight_ram3,"hold, SS",+123.3,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram3,"hold, FF",+34.3,``u_wt_writer.ram_waddr[19]$_DFF_P_/QN``,``u_weight_ram3.u_macro/waddr_in[4]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+9270.8,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[58]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+128.1,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.4,``u_adapt.u_acc_pipe.s2_sum[50]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[50]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+9309.1,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+83.3,``u_adapt.u_capture.ref_data[34]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[34]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+22.3,``u_adapt.u_capture.ref_data[34]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[34]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+9306.4,``u_adapt.u_gradient.cycle[1]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+100.8,``u_adapt.u_capture.loop_data[57]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[57]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+29.5,``u_adapt.u_capture.loop_data[57]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[57]``,estimate
   Into lane 0,"setup, SS",+5566.2,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 0,"hold, SS",+47.2,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Into lane 0,"hold, FF",+10.5,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Out of lane 0,"setup, SS",+5601.3,``u_lane0/u_frame_builder.beat_data[0]$_DFF_P_/QN``,``scan_out[6]``,
   Out of lane 0,"hold, SS",+75.1,``u_lane0/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data0[11]``,
   Out of lane 0,"hold, FF",+36.5,``u_lane0/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[2]``,estimate
   Into lane 1,"setup, SS",+5449.8,``scan_in[9]``,``u_lane1/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 1,"hold, SS",+133.7,``u_weight_ram1.u_macro/rdata_out[5]``,``u_lane1/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 1,"hold, FF",+65.7,``scan_in[13]``,``u_lane1/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Out of lane 1,"setup, SS",+5507.0,``u_lane1/u_frame_builder.beat_data[0]$_DFF_P_/QN``,``scan_out[14]``,
   Out of lane 1,"hold, SS",+112.6,``u_lane1/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[1]$_SDFF_PP0_/D``,
   Out of lane 1,"hold, FF",+32.5,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   Into lane 2,"setup, SS",+5364.7,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+100.8,``scan_in[23]``,``u_lane2/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 2,"hold, FF",+58.2,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+5273.3,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   Out of lane 2,"hold, SS",+97.5,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Out of lane 2,"hold, FF",+39.6,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Into lane 3,"setup, SS",+5299.8,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+109.7,``u_weight_ram3.u_macro/rdata_out[5]``,``u_lane3/u_bin_eq.m_vi[5]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+62.3,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+5255.1,``u_lane3/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[31]``,
   Out of lane 3,"hold, SS",+118.4,``u_lane3/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[3]$_SDFF_PP0_/D``,
   Out of lane 3,"hold, FF",+51.8,``u_lane3/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[2]``,estimate
   "Sample input (smp_*, frames and packets)","setup, SS",+5575.1,``smp_data[6]``,``u_smp_rx.in_data[6]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+111.0,``smp_data[15]``,``u_smp_rx.in_data[15]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+40.4,``smp_data[15]``,``u_smp_rx.in_data[15]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+9246.0,``u_smp_rx.beat_data[34]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+63.6,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+26.7,``u_smp_rx.beat_data[62]$_DFF_P_/QN``,``u_pkt_dec.acc_wr_data[62]$_DFF_P_/D``,
   Loopback input (lb_*),"setup, SS",+5650.9,``lb_data[25]``,``u_adapt.u_lb_framer.in_data[25]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+180.2,``lb_data[6]``,``u_adapt.u_lb_framer.in_data[6]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+202.0,``lb_data[6]``,``u_adapt.u_lb_framer.in_data[6]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+5526.9,``u_status.sts_data[24]$_DFFE_PP_/QN``,``sts_data[24]``,
   Status output (sts_*),"hold, SS",+222.2,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   Status output (sts_*),"hold, FF",+121.0,``u_status.sts_data[19]$_DFFE_PP_/QN``,``sts_data[19]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+5685.4,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+75.1,``u_lane0/u_dac_port.dac_data[11]$_DFFE_PP_/QN``,``dac_data0[11]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+102.3,``u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/QN``,``dac_data0[13]``,
   Reset inputs,"setup, SS",+9498.3,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5299.8,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+47.2,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Scan inputs,"hold, FF",+10.5,``scan_in[5]``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+5148.7,``u_adapt.u_lb_framer.in_data[24]$_DFF_P_/QN``,``scan_out[39]``,
   Scan outputs,"hold, SS",+184.6,``u_lane0/u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_re[5]$_DFF_P_/QN``,``scan_out[3]``,
   Scan outputs,"hold, FF",+81.5,``u_lane0/u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.out_re[5]$_DFF_P_/QN``,``scan_out[3]``,
   Scan chains in the lanes,"setup, SS",+5299.8,``scan_in[24]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+8.3,``u_lane0/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane0/u_bin_eq.q_im[11]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+5374.8,``scan_in[39]``,``u_adapt.u_lb_framer.held_data[24]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+30.9,``u_adapt.u_window.product[9]$_DFF_P_/QN``,``u_adapt.u_window.total[19]$_DFF_P_/SI``,
   Scan chains of the top,"hold, FF",+10.9,``u_adapt.u_window.product[9]$_DFF_P_/QN``,``u_adapt.u_window.total[19]$_DFF_P_/SI``,
   All paths,"setup, SS",+5148.7,``u_adapt.u_lb_framer.in_data[24]$_DFF_P_/QN``,``scan_out[39]``,
   All paths,"hold, SS",+30.2,``u_lane1/u_inv_transform.out_im[14]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_im[3][9]$_DFF_P_/SI``,
   All paths,"hold, FF",+8.3,``u_lane0/u_inv_transform.word_re[2]$_DFF_P_/QN``,``u_lane0/u_bin_eq.q_im[11]$_DFF_P_/SI``,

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

   ``txeq``,Scan chains in the lanes,"func hold, FF",+8.3,0,270.7,0.0,0.1,-15.6,282.0,6.9
   ``txeq``,All paths,"func hold, FF",+8.3,0,270.7,0.0,0.1,-15.6,282.0,6.9
   ``txeq``,Scan chains in the lanes,"shift hold, FF",+8.3,0,269.6,0.0,0.1,-15.6,282.0,6.9
   ``txeq``,All paths,"shift hold, FF",+8.3,0,269.6,0.0,0.1,-15.6,282.0,6.9
   ``txeq_lane``,Scan chains,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"func hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,Scan chains,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9
   ``txeq_lane``,All paths,"shift hold, FF",+8.3,0,113.5,0.0,0.1,-15.6,98.4,6.9

Inputs
------

SHA-256 of the netlists and parasitics that run release-1.0 read:

.. csv-table::
   :header: File,"SHA-256, first 16 digits"
   :widths: 70 30

   ``build/signoff/txeq/layout/final.v``,``8d568040fd8bc53c``
   ``build/signoff/txeq_lane/layout/final.v``,``d5ecde9c024fc619``
   ``build/signoff/txeq/parasitics/FF.spef``,``637563da21e68562``
   ``build/signoff/txeq/parasitics/SS.spef``,``637563da21e68562``
   ``build/signoff/txeq/parasitics/TT.spef``,``637563da21e68562``
   ``build/signoff/txeq_lane/parasitics/FF.spef``,``6cc81ac3df21f22c``
   ``build/signoff/txeq_lane/parasitics/SS.spef``,``6cc81ac3df21f22c``
   ``build/signoff/txeq_lane/parasitics/TT.spef``,``6cc81ac3df21f22c``
