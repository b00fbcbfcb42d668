.. Written by scripts/path_classes_doc.py from the reports of 'make path-classes CLASSES_RUN=release-1.5'; edit the generator, not this file.

Slack by path class
===================

The tables give the worst slack of each path class, from run release-1.5. The top is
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
   ERRORS bit 9 set by a write to a read-only register,"func setup/hold, shift setup/hold","``-through pins spare_047_oai21/Y, -to pins u_regs.errors[9]*/D``"
   ERRORS bit 9 read into the status queue,"func setup/hold, shift setup/hold","``-from cells u_regs.errors[9]*, -to pins u_status.queue_data[*][9]*/D``"
   ID bits 1:0 read into the status queue,"func setup/hold, shift setup/hold",``-through pins spare_048_or2/Y spare_048_and2/Y``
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

   "Weight read, lane 0","setup, SS",+573.6,``u_weight_ram0.u_macro/rdata_out[41]``,``u_lane0/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+116.8,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+151.5,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+583.7,``u_weight_ram1.u_macro/rdata_out[41]``,``u_lane1/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+109.0,``u_weight_ram1.u_macro/rdata_out[20]``,``u_lane1/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+140.6,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+589.4,``u_weight_ram2.u_macro/rdata_out[41]``,``u_lane2/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+120.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+138.2,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+559.7,``u_weight_ram3.u_macro/rdata_out[41]``,``u_lane3/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+133.5,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+149.4,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+470.8,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+157.3,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 0","hold, FF",+38.0,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 1","setup, SS",+522.8,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 1","hold, SS",+110.7,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+26.5,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","setup, SS",+536.5,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+116.1,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 2","hold, FF",+38.0,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 3","setup, SS",+506.6,``u_lane3/u_bin_eq.wt_raddr[0]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[0]``,estimate
   "Weight address, lane 3","hold, SS",+131.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, FF",+38.1,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   Accumulator add and bypass loop,"setup, SS",+75.6,``u_adapt.u_acc_pipe.s1_hit_far$_SDFF_PP0_/QN``,``u_adapt.u_acc_pipe.s2_sum[56]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+100.3,``u_adapt.u_acc_pipe.s1_data[1]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+44.2,``u_adapt.u_acc_pipe.s1_data[0]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+130.0,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[24]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+118.7,``u_adapt.u_acc_pipe.s3_sum[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+53.9,``u_adapt.u_acc_pipe.s3_sum[63]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[63]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+64.2,``u_adapt.u_accum_ram.u_macro/rdata_out[32]``,``u_adapt.u_acc_pipe.s2_sum[56]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+170.6,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+172.6,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+361.9,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+90.3,``u_adapt.u_acc_pipe.s0_valid$_SDFF_PP0_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+17.5,``u_adapt.u_acc_pipe.s0_valid$_SDFF_PP0_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+53.5,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.mult_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.prod_ii[17]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+37.1,``u_adapt.u_gradient.u_transform.u_split.u_rotate.product_tag[4]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.out_tag[4]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+11.7,``u_adapt.u_gradient.u_transform.u_split.u_rotate.product_tag[4]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.out_tag[4]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+140.6,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+71.1,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][2]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+28.9,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][2]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+37.1,``u_adapt.u_gradient.factor_e_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_a[21]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+62.3,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+24.3,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+516.3,``u_adapt.u_ref_ram.u_macro/rd_out[24]``,``u_adapt.u_gradient.slice_ref[8]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+126.9,``u_adapt.u_loop_ram.u_macro/rd_out[51]``,``u_adapt.u_gradient.slice_loop[11]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+145.2,``u_adapt.u_loop_ram.u_macro/rd_out[17]``,``u_adapt.u_gradient.slice_loop[1]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+456.6,``u_wt_writer.ram_wen[0]$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/wen_in``,estimate
   Writes into u_weight_ram0,"hold, SS",+114.4,``u_wt_writer.ram_wdata[30]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[30]``,estimate
   Writes into u_weight_ram0,"hold, FF",+33.8,``u_wt_writer.ram_wdata[22]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[22]``,estimate
   Writes into u_weight_ram1,"setup, SS",+460.8,``u_wt_writer.ram_wdata[56]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[10]``,estimate
   Writes into u_weight_ram1,"hold, SS",+85.0,``u_wt_writer.ram_wdata[57]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[11]``,estimate
   Writes into u_weight_ram1,"hold, FF",+13.9,``u_wt_writer.ram_wdata[57]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[11]``,estimate
   Writes into u_weight_ram2,"setup, SS",+509.3,``u_wt_writer.ram_waddr[14]$_DFF_P_/QN``,``u_weight_ram2.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram2,"hold, SS",+121.7,``u_wt_writer.ram_wdata[129]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[37]``,estimate
   Writes into u_weight_ram2,"hold, FF",+24.8,``u_wt_writer.ram_wdata[129]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[37]``,estimate
   Writes into u_weight_ram3,"setup, SS",+433.0,``u_wt_writer.ram_wdata[146]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram3,"hold, SS",+146.9,``u_wt_writer.ram_wdata[177]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[39]``,estimate
   Writes into u_weight_ram3,"hold, FF",+42.9,``u_wt_writer.ram_wdata[177]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[39]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+200.8,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[58]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+125.8,``u_adapt.u_acc_pipe.s2_sum[42]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[42]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.7,``u_adapt.u_acc_pipe.s2_addr[3]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/waddr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+192.7,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+65.3,``u_adapt.u_capture.ref_data[1]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[1]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+12.4,``u_adapt.u_capture.ref_data[1]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+231.8,``u_adapt.u_gradient.cycle[0]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[0]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+77.9,``u_adapt.u_capture.loop_data[43]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[43]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+19.6,``u_adapt.u_capture.loop_data[43]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[43]``,estimate
   Into lane 0,"setup, SS",+255.8,``u_wt_writer.wt_page$_SDFFE_PP0P_/QN``,``u_lane0/u_frame_builder.beat_page$_SDFF_PP0_/D``,
   Into lane 0,"hold, SS",+97.1,``u_smp_rx.frm_data[8]$_DFF_P_/QN``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/D``,
   Into lane 0,"hold, FF",+34.9,``u_smp_rx.frm_data[8]$_DFF_P_/QN``,``u_lane0/u_frame_builder.beat_data[8]$_DFF_P_/D``,
   Out of lane 0,"setup, SS",+34.1,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   Out of lane 0,"hold, SS",+157.3,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   Out of lane 0,"hold, FF",+38.0,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   Into lane 1,"setup, SS",+343.3,``u_wt_writer.wt_page$_SDFFE_PP0P_/QN``,``u_lane1/u_frame_builder.beat_page$_SDFF_PP0_/D``,
   Into lane 1,"hold, SS",+109.0,``u_weight_ram1.u_macro/rdata_out[20]``,``u_lane1/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   Into lane 1,"hold, FF",+53.3,``u_smp_rx.frm_start[1]$_SDFF_PP0_/QN``,``u_lane1/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 1,"setup, SS",+34.2,``u_lane1/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid1``,
   Out of lane 1,"hold, SS",+110.7,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   Out of lane 1,"hold, FF",+26.5,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   Into lane 2,"setup, SS",+342.4,``u_wt_writer.wt_page$_SDFFE_PP0P_/QN``,``u_lane2/u_frame_builder.beat_page$_SDFF_PP0_/D``,
   Into lane 2,"hold, SS",+120.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+57.4,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+32.8,``u_lane2/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid2``,
   Out of lane 2,"hold, SS",+107.8,``u_lane2/u_frame_builder.frame_error$_SDFF_PP0_/QN``,``u_regs.frm_err_in[2]$_SDFF_PP0_/D``,
   Out of lane 2,"hold, FF",+38.0,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   Into lane 3,"setup, SS",+257.7,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+133.5,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+63.5,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+32.6,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   Out of lane 3,"hold, SS",+131.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   Out of lane 3,"hold, FF",+38.1,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Sample input (smp_*, frames and packets)","setup, SS",+135.6,``smp_data[6]``,``u_smp_rx.in_data[6]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+80.8,``smp_data[54]``,``u_smp_rx.in_data[54]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+31.1,``smp_data[54]``,``u_smp_rx.in_data[54]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+204.2,``u_smp_rx.beat_data[58]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+79.4,``u_smp_rx.beat_data[47]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[47]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+27.7,``u_smp_rx.beat_data[47]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[47]$_DFF_P_/D``,
   Register block (u_regs),"setup, SS",+148.1,``u_regs.epochs_aborted[1]$_SDFFE_PP0P_/QN``,``u_regs.epochs_aborted[15]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, SS",+57.6,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, FF",+23.5,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   Status queue writes (register reads and events),"setup, SS",+30.6,``u_status.head[1]$_SDFF_PP0_/QN``,``u_status.queue_data[2][0]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, SS",+58.8,``u_status.queue_data[0][50]$_DFFE_PP_/QN``,``u_status.queue_data[0][50]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, FF",+24.0,``u_status.queue_data[0][50]$_DFFE_PP_/QN``,``u_status.queue_data[0][50]$_DFFE_PP_/D``,
   ERRORS bit 9 set by a write to a read-only register,"setup, SS",+480.8,``u_pkt_dec.reg_wr_addr[2]$_DFF_P_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 set by a write to a read-only register,"hold, SS",+57.6,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 set by a write to a read-only register,"hold, FF",+23.5,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 read into the status queue,"setup, SS",+410.2,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[3][9]$_DFFE_PP_/D``,
   ERRORS bit 9 read into the status queue,"hold, SS",+222.5,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[0][9]$_DFFE_PP_/D``,
   ERRORS bit 9 read into the status queue,"hold, FF",+102.9,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[0][9]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"setup, SS",+158.0,``u_core_rst_sync.rst_n_out$_DFF_P_/QN``,``u_status.queue_data[3][0]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"hold, SS",+183.1,``u_regs.errors[0]$_SDFF_PP0_/QN``,``u_status.queue_data[0][0]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"hold, FF",+82.6,``u_regs.errors[0]$_SDFF_PP0_/QN``,``u_status.queue_data[0][0]$_DFFE_PP_/D``,
   Loopback input (lb_*),"setup, SS",+543.6,``lb_data[21]``,``u_adapt.u_lb_framer.in_data[21]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+148.8,``lb_data[17]``,``u_adapt.u_lb_framer.in_data[17]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+62.1,``lb_data[17]``,``u_adapt.u_lb_framer.in_data[17]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+131.4,``u_status.sts_valid$_SDFF_PP0_/QN``,``sts_valid``,
   Status output (sts_*),"hold, SS",+225.2,``u_status.sts_data[25]$_DFFE_PP_/QN``,``sts_data[25]``,
   Status output (sts_*),"hold, FF",+112.1,``u_status.sts_data[25]$_DFFE_PP_/QN``,``sts_data[25]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+32.6,``u_lane3/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid3``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+272.6,``u_lane1/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data1[7]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+153.7,``u_lane1/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data1[7]``,
   Reset inputs,"setup, SS",+417.1,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+257.7,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+272.9,``u_adapt.u_lb_framer.held_data[26]$_DFF_P_/QN``,``scan_out[39]``,
   "Loopback FIFO, mon_clk to core_clk","setup, SS",+542.4,``u_adapt.u_loop_fifo.storage[3][18]$_DFFE_PP_/QN``,``u_adapt.u_capture.word_data[18]$_DFF_P_/D``,
   "Loopback FIFO, core_clk to mon_clk","setup, SS",+747.9,``u_adapt.u_loop_fifo.read_request$_SDFFE_PP1P_/QN``,``u_adapt.u_loop_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   "DAC FIFOs, core_clk to dac_clk0-3","setup, SS",+557.1,``u_lane3/u_dac_fifo.storage[8][15]$_DFFE_PP_/QN``,``u_lane3/u_dac_port.dac_data[15]$_DFFE_PP_/D``,
   "DAC FIFOs, dac_clk0-3 to core_clk","setup, SS",+751.1,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_lane2/u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains in the lanes,"setup, SS",+257.7,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+27.0,``u_lane2/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane2/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+6.9,``u_lane0/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane0/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+467.7,``scan_in[38]``,``u_adapt.u_window.partial[3][12]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+33.0,``u_status.fifo_word[17][13]$_DFFE_PP_/QN``,``u_status.fifo_word[17][8]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+9.8,``u_adapt.u_acc_pipe.s0_data[59]$_DFF_P_/QN``,``u_adapt.u_window.write_data[43]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+27.7,``u_lane1/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.mult_im[1]$_DFF_P_/QN``,``u_lane1/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.prod_ii[27]$_DFF_P_/D``,
   All paths,"hold, SS",+27.0,``u_lane2/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane2/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"hold, FF",+6.9,``u_lane0/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane0/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,

Shift mode (``txeq``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   "Weight read, lane 0","setup, SS",+9664.6,``u_weight_ram0.u_macro/rdata_out[41]``,``u_lane0/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, SS",+116.8,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 0","hold, FF",+151.5,``u_weight_ram0.u_macro/rdata_out[21]``,``u_lane0/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 1","setup, SS",+9674.7,``u_weight_ram1.u_macro/rdata_out[41]``,``u_lane1/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, SS",+109.0,``u_weight_ram1.u_macro/rdata_out[20]``,``u_lane1/u_bin_eq.m_vr[9]$_DFF_P_/D``,estimate
   "Weight read, lane 1","hold, FF",+140.6,``u_weight_ram1.u_macro/rdata_out[21]``,``u_lane1/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","setup, SS",+9680.4,``u_weight_ram2.u_macro/rdata_out[41]``,``u_lane2/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, SS",+120.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 2","hold, FF",+138.2,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","setup, SS",+9650.7,``u_weight_ram3.u_macro/rdata_out[41]``,``u_lane3/u_bin_eq.m_wr[7]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, SS",+133.5,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight read, lane 3","hold, FF",+149.4,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   "Weight address, lane 0","setup, SS",+9561.8,``u_lane0/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/ren_in``,estimate
   "Weight address, lane 0","hold, SS",+157.3,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 0","hold, FF",+38.0,``u_lane0/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram0.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 1","setup, SS",+9613.8,``u_lane1/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram1.u_macro/ren_in``,estimate
   "Weight address, lane 1","hold, SS",+110.7,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 1","hold, FF",+26.5,``u_lane1/u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``u_weight_ram1.u_macro/raddr_in[2]``,estimate
   "Weight address, lane 2","setup, SS",+9627.5,``u_lane2/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram2.u_macro/ren_in``,estimate
   "Weight address, lane 2","hold, SS",+116.1,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 2","hold, FF",+38.0,``u_lane2/u_bin_eq.wt_raddr[4]$_SDFFE_PP0P_/QN``,``u_weight_ram2.u_macro/raddr_in[4]``,estimate
   "Weight address, lane 3","setup, SS",+9597.6,``u_lane3/u_bin_eq.wt_raddr[0]$_SDFFE_PP0P_/QN``,``u_weight_ram3.u_macro/raddr_in[0]``,estimate
   "Weight address, lane 3","hold, SS",+131.8,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   "Weight address, lane 3","hold, FF",+38.1,``u_lane3/u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``u_weight_ram3.u_macro/ren_in``,estimate
   Accumulator add and bypass loop,"setup, SS",+9166.6,``u_adapt.u_acc_pipe.s1_hit_far$_SDFF_PP0_/QN``,``u_adapt.u_acc_pipe.s2_sum[56]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, SS",+100.3,``u_adapt.u_acc_pipe.s1_data[1]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[1]$_DFF_P_/D``,
   Accumulator add and bypass loop,"hold, FF",+44.2,``u_adapt.u_acc_pipe.s1_data[0]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","setup, SS",+9221.0,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[24]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, SS",+118.7,``u_adapt.u_acc_pipe.s3_sum[33]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[33]$_DFF_P_/D``,
   "Accumulator bypass (s2_sum, s3_sum into s2_sum)","hold, FF",+53.9,``u_adapt.u_acc_pipe.s3_sum[63]$_DFF_P_/QN``,``u_adapt.u_acc_pipe.s2_sum[63]$_DFF_P_/D``,
   Accumulator memory read into the adder,"setup, SS",+9155.2,``u_adapt.u_accum_ram.u_macro/rdata_out[32]``,``u_adapt.u_acc_pipe.s2_sum[56]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, SS",+170.6,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,estimate
   Accumulator memory read into the adder,"hold, FF",+172.6,``u_adapt.u_accum_ram.u_macro/rdata_out[0]``,``u_adapt.u_acc_pipe.s2_sum[0]$_DFF_P_/D``,estimate
   Accumulator read address,"setup, SS",+9452.9,``u_adapt.u_acc_pipe.s0_addr[2]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/raddr_in[2]``,estimate
   Accumulator read address,"hold, SS",+90.3,``u_adapt.u_acc_pipe.s0_valid$_SDFF_PP0_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   Accumulator read address,"hold, FF",+17.5,``u_adapt.u_acc_pipe.s0_valid$_SDFF_PP0_/QN``,``u_adapt.u_accum_ram.u_macro/ren_in``,estimate
   "Shared transform, complex multipliers","setup, SS",+9144.5,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.mult_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.prod_ii[17]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, SS",+37.1,``u_adapt.u_gradient.u_transform.u_split.u_rotate.product_tag[4]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.out_tag[4]$_DFF_P_/D``,
   "Shared transform, complex multipliers","hold, FF",+11.7,``u_adapt.u_gradient.u_transform.u_split.u_rotate.product_tag[4]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.u_split.u_rotate.out_tag[4]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","setup, SS",+9231.6,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_re[0]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, SS",+71.1,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][2]$_DFF_P_/D``,
   "Shared transform, one-word feedback (last stage)","hold, FF",+28.9,``u_adapt.u_gradient.u_transform.g_stage[2].u_stage.out_im[2]$_DFF_P_/QN``,``u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im[0][2]$_DFF_P_/D``,
   Gradient multipliers,"setup, SS",+9128.1,``u_adapt.u_gradient.factor_e_re[1]$_DFF_P_/QN``,``u_adapt.u_gradient.product_a[21]$_DFF_P_/D``,
   Gradient multipliers,"hold, SS",+62.3,``u_adapt.u_gradient.factor_image$_DFF_P_/QN``,``u_adapt.u_gradient.product_image$_DFF_P_/D``,
   Gradient multipliers,"hold, FF",+24.3,``u_adapt.u_gradient.factor_addr[0]$_DFF_P_/QN``,``u_adapt.u_gradient.product_addr[0]$_DFF_P_/D``,
   Capture memory reads,"setup, SS",+9607.3,``u_adapt.u_ref_ram.u_macro/rd_out[24]``,``u_adapt.u_gradient.slice_ref[8]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, SS",+126.9,``u_adapt.u_loop_ram.u_macro/rd_out[51]``,``u_adapt.u_gradient.slice_loop[11]$_DFF_P_/D``,estimate
   Capture memory reads,"hold, FF",+145.2,``u_adapt.u_loop_ram.u_macro/rd_out[17]``,``u_adapt.u_gradient.slice_loop[1]$_DFF_P_/D``,estimate
   Writes into u_weight_ram0,"setup, SS",+9547.6,``u_wt_writer.ram_wen[0]$_SDFF_PP0_/QN``,``u_weight_ram0.u_macro/wen_in``,estimate
   Writes into u_weight_ram0,"hold, SS",+114.4,``u_wt_writer.ram_wdata[30]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[30]``,estimate
   Writes into u_weight_ram0,"hold, FF",+33.8,``u_wt_writer.ram_wdata[22]$_DFF_P_/QN``,``u_weight_ram0.u_macro/wdata_in[22]``,estimate
   Writes into u_weight_ram1,"setup, SS",+9551.8,``u_wt_writer.ram_wdata[56]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[10]``,estimate
   Writes into u_weight_ram1,"hold, SS",+85.0,``u_wt_writer.ram_wdata[57]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[11]``,estimate
   Writes into u_weight_ram1,"hold, FF",+13.9,``u_wt_writer.ram_wdata[57]$_DFF_P_/QN``,``u_weight_ram1.u_macro/wdata_in[11]``,estimate
   Writes into u_weight_ram2,"setup, SS",+9600.3,``u_wt_writer.ram_waddr[14]$_DFF_P_/QN``,``u_weight_ram2.u_macro/waddr_in[4]``,estimate
   Writes into u_weight_ram2,"hold, SS",+121.7,``u_wt_writer.ram_wdata[129]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[37]``,estimate
   Writes into u_weight_ram2,"hold, FF",+24.8,``u_wt_writer.ram_wdata[129]$_DFF_P_/QN``,``u_weight_ram2.u_macro/wdata_in[37]``,estimate
   Writes into u_weight_ram3,"setup, SS",+9524.0,``u_wt_writer.ram_wdata[146]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[8]``,estimate
   Writes into u_weight_ram3,"hold, SS",+146.9,``u_wt_writer.ram_wdata[177]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[39]``,estimate
   Writes into u_weight_ram3,"hold, FF",+42.9,``u_wt_writer.ram_wdata[177]$_DFF_P_/QN``,``u_weight_ram3.u_macro/wdata_in[39]``,estimate
   Writes into u_adapt.u_accum_ram,"setup, SS",+9291.8,``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[58]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, SS",+125.8,``u_adapt.u_acc_pipe.s2_sum[42]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/wdata_in[42]``,estimate
   Writes into u_adapt.u_accum_ram,"hold, FF",+43.7,``u_adapt.u_acc_pipe.s2_addr[3]$_DFF_P_/QN``,``u_adapt.u_accum_ram.u_macro/waddr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"setup, SS",+9283.7,``u_adapt.u_capture.ref_write$_SDFF_PP0_/QN``,``u_adapt.u_ref_ram.u_macro/addr_in[3]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, SS",+65.3,``u_adapt.u_capture.ref_data[1]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[1]``,estimate
   Writes into u_adapt.u_ref_ram,"hold, FF",+12.4,``u_adapt.u_capture.ref_data[1]$_DFF_P_/QN``,``u_adapt.u_ref_ram.u_macro/wd_in[1]``,estimate
   Writes into u_adapt.u_loop_ram,"setup, SS",+9322.8,``u_adapt.u_gradient.cycle[0]$_SDFFE_PP0P_/QN``,``u_adapt.u_loop_ram.u_macro/addr_in[0]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, SS",+77.9,``u_adapt.u_capture.loop_data[43]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[43]``,estimate
   Writes into u_adapt.u_loop_ram,"hold, FF",+19.6,``u_adapt.u_capture.loop_data[43]$_DFF_P_/QN``,``u_adapt.u_loop_ram.u_macro/wd_in[43]``,estimate
   Into lane 0,"setup, SS",+5631.5,``scan_in[0]``,``u_lane0/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 0,"hold, SS",+57.8,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 0,"hold, FF",+26.5,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Out of lane 0,"setup, SS",+5510.3,``u_lane0/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   Out of lane 0,"hold, SS",+69.5,``u_lane0/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data0[7]``,
   Out of lane 0,"hold, FF",+20.9,``u_lane0/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data0[7]``,
   Into lane 1,"setup, SS",+5489.1,``scan_in[9]``,``u_lane1/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 1,"hold, SS",+76.3,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Into lane 1,"hold, FF",+37.2,``scan_in[15]``,``u_lane1/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Out of lane 1,"setup, SS",+5383.5,``u_lane1/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[15]``,
   Out of lane 1,"hold, SS",+63.0,``u_lane1/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data1[7]``,
   Out of lane 1,"hold, FF",+20.3,``u_lane1/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data1[7]``,
   Into lane 2,"setup, SS",+5396.5,``scan_in[16]``,``u_lane2/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.prod_re[16]$_DFF_P_/SI``,
   Into lane 2,"hold, SS",+120.5,``u_weight_ram2.u_macro/rdata_out[21]``,``u_lane2/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 2,"hold, FF",+57.4,``u_smp_rx.frm_start[2]$_SDFF_PP0_/QN``,``u_lane2/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 2,"setup, SS",+5305.9,``u_lane2/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[23]``,
   Out of lane 2,"hold, SS",+63.1,``u_lane2/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data2[7]``,
   Out of lane 2,"hold, FF",+23.6,``u_lane2/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data2[7]``,
   Into lane 3,"setup, SS",+5238.5,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Into lane 3,"hold, SS",+133.5,``u_weight_ram3.u_macro/rdata_out[21]``,``u_lane3/u_bin_eq.m_vr[10]$_DFF_P_/D``,estimate
   Into lane 3,"hold, FF",+63.5,``u_smp_rx.frm_start[3]$_SDFF_PP0_/QN``,``u_lane3/u_frame_builder.beat_start$_SDFF_PP0_/D``,
   Out of lane 3,"setup, SS",+5289.7,``u_lane3/u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[31]``,
   Out of lane 3,"hold, SS",+51.2,``u_lane3/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data3[7]``,
   Out of lane 3,"hold, FF",+21.0,``u_lane3/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data3[7]``,
   "Sample input (smp_*, frames and packets)","setup, SS",+5632.5,``smp_data[6]``,``u_smp_rx.in_data[6]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, SS",+77.4,``smp_data[54]``,``u_smp_rx.in_data[54]$_DFF_P_/D``,
   "Sample input (smp_*, frames and packets)","hold, FF",+29.6,``smp_data[54]``,``u_smp_rx.in_data[54]$_DFF_P_/D``,
   Packets (beat register to decoder),"setup, SS",+9295.2,``u_smp_rx.beat_data[58]$_DFF_P_/QN``,``u_pkt_dec.hdr_err$_SDFF_PP0_/D``,
   Packets (beat register to decoder),"hold, SS",+79.4,``u_smp_rx.beat_data[47]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[47]$_DFF_P_/D``,
   Packets (beat register to decoder),"hold, FF",+27.7,``u_smp_rx.beat_data[47]$_DFF_P_/QN``,``u_pkt_dec.load_beat_data[47]$_DFF_P_/D``,
   Register block (u_regs),"setup, SS",+9239.1,``u_regs.epochs_aborted[1]$_SDFFE_PP0P_/QN``,``u_regs.epochs_aborted[15]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, SS",+57.6,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   Register block (u_regs),"hold, FF",+23.5,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   Status queue writes (register reads and events),"setup, SS",+9121.6,``u_status.head[1]$_SDFF_PP0_/QN``,``u_status.queue_data[2][0]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, SS",+58.8,``u_status.queue_data[0][50]$_DFFE_PP_/QN``,``u_status.queue_data[0][50]$_DFFE_PP_/D``,
   Status queue writes (register reads and events),"hold, FF",+24.0,``u_status.queue_data[0][50]$_DFFE_PP_/QN``,``u_status.queue_data[0][50]$_DFFE_PP_/D``,
   ERRORS bit 9 set by a write to a read-only register,"setup, SS",+9571.8,``u_pkt_dec.reg_wr_addr[2]$_DFF_P_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 set by a write to a read-only register,"hold, SS",+57.6,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 set by a write to a read-only register,"hold, FF",+23.5,``u_pkt_dec.reg_wr_valid$_SDFF_PP0_/QN``,``u_regs.errors[9]$_SDFFE_PP0P_/D``,
   ERRORS bit 9 read into the status queue,"setup, SS",+9501.2,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[3][9]$_DFFE_PP_/D``,
   ERRORS bit 9 read into the status queue,"hold, SS",+222.5,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[0][9]$_DFFE_PP_/D``,
   ERRORS bit 9 read into the status queue,"hold, FF",+102.9,``u_regs.errors[9]$_SDFFE_PP0P_/QN``,``u_status.queue_data[0][9]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"setup, SS",+9249.0,``u_core_rst_sync.rst_n_out$_DFF_P_/QN``,``u_status.queue_data[3][0]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"hold, SS",+183.1,``u_regs.errors[0]$_SDFF_PP0_/QN``,``u_status.queue_data[0][0]$_DFFE_PP_/D``,
   ID bits 1:0 read into the status queue,"hold, FF",+82.6,``u_regs.errors[0]$_SDFF_PP0_/QN``,``u_status.queue_data[0][0]$_DFFE_PP_/D``,
   Loopback input (lb_*),"setup, SS",+5607.4,``lb_data[21]``,``u_adapt.u_lb_framer.in_data[21]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, SS",+114.3,``lb_data[17]``,``u_adapt.u_lb_framer.in_data[17]$_DFF_P_/D``,
   Loopback input (lb_*),"hold, FF",+37.9,``lb_data[17]``,``u_adapt.u_lb_framer.in_data[17]$_DFF_P_/D``,
   Status output (sts_*),"setup, SS",+5542.8,``u_status.sts_valid$_SDFF_PP0_/QN``,``sts_valid``,
   Status output (sts_*),"hold, SS",+224.8,``u_status.sts_data[25]$_DFFE_PP_/QN``,``sts_data[25]``,
   Status output (sts_*),"hold, FF",+111.8,``u_status.sts_data[25]$_DFFE_PP_/QN``,``sts_data[25]``,
   "DAC outputs (dac_data*, dac_valid*)","setup, SS",+5719.8,``u_lane0/u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid0``,
   "DAC outputs (dac_data*, dac_valid*)","hold, SS",+51.2,``u_lane3/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data3[7]``,
   "DAC outputs (dac_data*, dac_valid*)","hold, FF",+20.3,``u_lane1/u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data1[7]``,
   Reset inputs,"setup, SS",+9508.1,``core_rst_n``,``u_lane3/u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5238.5,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+57.8,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan inputs,"hold, FF",+26.5,``scan_in[7]``,``u_lane0/u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan outputs,"setup, SS",+5260.2,``u_adapt.u_lb_framer.held_data[26]$_DFF_P_/QN``,``scan_out[39]``,
   Scan outputs,"hold, SS",+160.8,``u_adapt.u_gradient.u_transform.u_reorder.slot_data[10][19]$_DFFE_PP_/QN``,``scan_out[32]``,
   Scan outputs,"hold, FF",+71.6,``u_adapt.u_gradient.u_transform.u_reorder.slot_data[10][19]$_DFFE_PP_/QN``,``scan_out[32]``,
   Scan chains in the lanes,"setup, SS",+5238.5,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, SS",+27.0,``u_lane2/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane2/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains in the lanes,"hold, FF",+6.9,``u_lane0/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane0/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains of the top,"setup, SS",+5456.2,``scan_in[38]``,``u_adapt.u_window.partial[3][12]$_DFF_P_/SI``,
   Scan chains of the top,"hold, SS",+33.0,``u_status.fifo_word[17][13]$_DFFE_PP_/QN``,``u_status.fifo_word[17][8]$_DFFE_PP_/SI``,
   Scan chains of the top,"hold, FF",+9.8,``u_adapt.u_acc_pipe.s0_data[59]$_DFF_P_/QN``,``u_adapt.u_window.write_data[43]$_DFFE_PP_/SI``,
   All paths,"setup, SS",+5238.5,``scan_in[25]``,``u_lane3/u_fwd_transform.g_stage[1].u_stage.g_multiply.g_eighth.u_twiddle.operand_re[8]$_DFF_P_/SI``,
   All paths,"hold, SS",+27.0,``u_lane2/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane2/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"hold, FF",+6.9,``u_lane0/u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_lane0/u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,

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

   Weight read (wt_rdata to multiplier input),"setup, SS",+513.1,``wt_rdata[41]``,``u_bin_eq.m_wr[7]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, SS",+106.2,``wt_rdata[21]``,``u_bin_eq.m_vr[10]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, FF",+102.9,``wt_rdata[21]``,``u_bin_eq.m_vr[10]$_DFF_P_/D``,
   "Weight address (wt_raddr, wt_ren)","setup, SS",+514.1,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Weight address (wt_raddr, wt_ren)","hold, SS",+105.3,``u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``wt_raddr[2]``,
   "Weight address (wt_raddr, wt_ren)","hold, FF",+46.3,``u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``wt_raddr[2]``,
   "Forward transform, complex multipliers","setup, SS",+30.8,``u_fwd_transform.u_split.u_rotate.mult_im[1]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.prod_ii[17]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, SS",+36.4,``u_fwd_transform.u_split.u_rotate.product_tag[8]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[8]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, FF",+14.4,``u_fwd_transform.u_split.u_rotate.product_tag[8]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[8]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","setup, SS",+205.1,``u_fwd_transform.g_stage[2].u_stage.out_im[0]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, SS",+61.9,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, FF",+25.6,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","setup, SS",+27.7,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.mult_im[1]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.prod_ii[27]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, SS",+40.3,``u_inv_transform.g_stage[2].u_stage.g_multiply.g_eighth.u_twiddle.product_tag[2]$_DFF_P_/QN``,``u_inv_transform.g_stage[2].u_stage.g_multiply.g_eighth.u_twiddle.out_tag[2]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, FF",+12.2,``u_inv_transform.u_merge.u_rotate.product_tag[14]$_DFF_P_/QN``,``u_inv_transform.u_merge.u_rotate.out_tag[14]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","setup, SS",+39.0,``u_inv_transform.u_reorder.out_data[2]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im[0][15]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, SS",+83.8,``u_inv_transform.u_reorder.out_data[0]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im[0][0]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, FF",+32.4,``u_inv_transform.u_reorder.out_data[29]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   Bin equalizer multipliers,"setup, SS",+31.0,``u_bin_eq.m_b4[1]$_DFF_P_/QN``,``u_bin_eq.p_vr_b4[23]$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, SS",+48.2,``u_bin_eq.m_bypass$_DFF_P_/QN``,``u_bin_eq.p_bypass$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, FF",+18.7,``u_bin_eq.m_bypass$_DFF_P_/QN``,``u_bin_eq.p_bypass$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","setup, SS",+423.1,``ctl_gain[1]``,``u_frame_builder.beat_gain[1]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, SS",+51.7,``frm_start``,``u_frame_builder.beat_start$_SDFF_PP0_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, FF",+12.3,``frm_start``,``u_frame_builder.beat_start$_SDFF_PP0_/D``,
   "North outputs (wt_page_act, lst_*)","setup, SS",+319.8,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   "North outputs (wt_page_act, lst_*)","hold, SS",+106.7,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "North outputs (wt_page_act, lst_*)","hold, FF",+53.7,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "DAC outputs (dac_data, dac_valid)","setup, SS",+19.6,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   "DAC outputs (dac_data, dac_valid)","hold, SS",+213.0,``u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data[7]``,
   "DAC outputs (dac_data, dac_valid)","hold, FF",+115.5,``u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data[7]``,
   Reset inputs,"setup, SS",+858.1,``core_rst_n``,``u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+770.7,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+694.9,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   "DAC FIFO, core_clk to dac_clk","setup, SS",+557.1,``u_dac_fifo.storage[8][15]$_DFFE_PP_/QN``,``u_dac_port.dac_data[15]$_DFFE_PP_/D``,
   "DAC FIFO, dac_clk to core_clk","setup, SS",+751.1,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``u_dac_fifo.u_sync_to_write.first[1]$_SDFF_PP0_/D``,
   Scan chains,"setup, SS",+630.5,``u_fwd_transform.g_stage[0].u_stage.g_multiply.g_general.u_twiddle.data_re[4]$_DFF_P_/QN``,``u_fwd_transform.g_stage[0].u_stage.u_butterfly.out_re[6]$_DFF_P_/SI``,
   Scan chains,"hold, SS",+27.0,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains,"hold, FF",+6.9,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"setup, SS",+19.6,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   All paths,"hold, SS",+27.0,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"hold, FF",+6.9,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,

Shift mode (``txeq_lane``):

.. csv-table::
   :header: Class,Check,Slack,Worst path start,Worst path end,Mark
   :widths: 20 9 7 27 27 10

   Weight read (wt_rdata to multiplier input),"setup, SS",+5854.6,``wt_rdata[41]``,``u_bin_eq.m_wr[7]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, SS",+106.7,``wt_rdata[21]``,``u_bin_eq.m_vr[10]$_DFF_P_/D``,
   Weight read (wt_rdata to multiplier input),"hold, FF",+102.9,``wt_rdata[21]``,``u_bin_eq.m_vr[10]$_DFF_P_/D``,
   "Weight address (wt_raddr, wt_ren)","setup, SS",+5785.6,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Weight address (wt_raddr, wt_ren)","hold, SS",+109.4,``u_bin_eq.wt_ren$_SDFF_PP0_/QN``,``wt_ren``,
   "Weight address (wt_raddr, wt_ren)","hold, FF",+46.3,``u_bin_eq.wt_raddr[2]$_SDFFE_PP0P_/QN``,``wt_raddr[2]``,
   "Forward transform, complex multipliers","setup, SS",+9121.8,``u_fwd_transform.u_split.u_rotate.mult_im[1]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.prod_ii[17]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, SS",+36.4,``u_fwd_transform.u_split.u_rotate.product_tag[8]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[8]$_DFF_P_/D``,
   "Forward transform, complex multipliers","hold, FF",+14.4,``u_fwd_transform.u_split.u_rotate.product_tag[8]$_DFF_P_/QN``,``u_fwd_transform.u_split.u_rotate.out_tag[8]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","setup, SS",+9296.1,``u_fwd_transform.g_stage[2].u_stage.out_im[0]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, SS",+61.9,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Forward transform, one-word feedback (last stage)","hold, FF",+25.6,``u_fwd_transform.g_stage[2].u_stage.out_im[11]$_DFF_P_/QN``,``u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im[0][12]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","setup, SS",+9118.7,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.mult_im[1]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.prod_ii[27]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, SS",+40.3,``u_inv_transform.g_stage[2].u_stage.g_multiply.g_eighth.u_twiddle.product_tag[2]$_DFF_P_/QN``,``u_inv_transform.g_stage[2].u_stage.g_multiply.g_eighth.u_twiddle.out_tag[2]$_DFF_P_/D``,
   "Inverse transform, complex multipliers","hold, FF",+12.2,``u_inv_transform.u_merge.u_rotate.product_tag[14]$_DFF_P_/QN``,``u_inv_transform.u_merge.u_rotate.out_tag[14]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","setup, SS",+9130.0,``u_inv_transform.u_reorder.out_data[2]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im[0][15]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, SS",+83.8,``u_inv_transform.u_reorder.out_data[0]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im[0][0]$_DFF_P_/D``,
   "Inverse transform, one-word feedback (first stage)","hold, FF",+32.4,``u_inv_transform.u_reorder.out_data[29]$_DFF_P_/QN``,``u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re[0][12]$_DFF_P_/D``,
   Bin equalizer multipliers,"setup, SS",+9122.0,``u_bin_eq.m_b4[1]$_DFF_P_/QN``,``u_bin_eq.p_vr_b4[23]$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, SS",+48.2,``u_bin_eq.m_bypass$_DFF_P_/QN``,``u_bin_eq.p_bypass$_DFF_P_/D``,
   Bin equalizer multipliers,"hold, FF",+18.7,``u_bin_eq.m_bypass$_DFF_P_/QN``,``u_bin_eq.p_bypass$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","setup, SS",+5814.6,``ctl_gain[1]``,``u_frame_builder.beat_gain[1]$_DFF_P_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, SS",+52.2,``frm_start``,``u_frame_builder.beat_start$_SDFF_PP0_/D``,
   "North inputs (frm_*, wt_page, ctl_*)","hold, FF",+12.2,``frm_start``,``u_frame_builder.beat_start$_SDFF_PP0_/D``,
   "North outputs (wt_page_act, lst_*)","setup, SS",+5706.9,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   "North outputs (wt_page_act, lst_*)","hold, SS",+107.1,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "North outputs (wt_page_act, lst_*)","hold, FF",+53.7,``u_frame_builder.frame_error$_SDFF_PP0_/QN``,``lst_frm_err``,
   "DAC outputs (dac_data, dac_valid)","setup, SS",+5834.9,``u_dac_port.dac_valid$_SDFF_PP0_/QN``,``dac_valid``,
   "DAC outputs (dac_data, dac_valid)","hold, SS",+52.5,``u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data[7]``,
   "DAC outputs (dac_data, dac_valid)","hold, FF",+18.7,``u_dac_port.dac_data[7]$_DFFE_PP_/QN``,``dac_data[7]``,
   Reset inputs,"setup, SS",+9949.1,``core_rst_n``,``u_core_rst_sync.first$_DFF_P_/D``,
   Scan inputs,"setup, SS",+5806.5,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan inputs,"hold, SS",+32.1,``scan_in[7]``,``u_dac_fifo.u_sync_to_read.first[0]$_SDFF_PP0_/SI``,
   Scan inputs,"hold, FF",+11.8,``scan_in[3]``,``u_fwd_transform.g_stage[1].u_stage.u_butterfly.line_re[2][4]$_DFF_P_/SI``,
   Scan outputs,"setup, SS",+5729.7,``u_dac_fifo.read_request$_SDFFE_PP1P_/QN``,``scan_out[7]``,
   Scan outputs,"hold, SS",+86.6,``u_fwd_transform.g_stage[1].u_stage.u_butterfly.line_re[1][5]$_DFF_P_/QN``,``scan_out[2]``,
   Scan outputs,"hold, FF",+42.6,``u_fwd_transform.g_stage[1].u_stage.u_butterfly.line_re[1][5]$_DFF_P_/QN``,``scan_out[2]``,
   Scan chains,"setup, SS",+5806.5,``scan_in[6]``,``u_frame_builder.beat_data[14]$_DFF_P_/SI``,
   Scan chains,"hold, SS",+27.0,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   Scan chains,"hold, FF",+6.9,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"setup, SS",+5706.9,``u_out_stage.fifo_drop$_SDFF_PP0_/QN``,``lst_fifo_drop``,
   All paths,"hold, SS",+27.0,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,
   All paths,"hold, FF",+6.9,``u_inv_transform.g_stage[3].u_stage.u_butterfly.line_index[0][3]$_DFF_P_/QN``,``u_inv_transform.g_stage[3].u_stage.g_multiply.g_general.u_twiddle.product_tag[2]$_DFF_P_/SI``,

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

   ``txeq``,Scan chains in the lanes,"func hold, FF",+6.9,0,272.8,0.0,0.2,-17.4,282.8,6.7
   ``txeq``,Scan chains of the top,"func hold, FF",+9.8,1,271.5,20.8,11.6,-45.2,296.9,5.5
   ``txeq``,All paths,"func hold, FF",+6.9,0,272.8,0.0,0.2,-17.4,282.8,6.7
   ``txeq``,Scan chains in the lanes,"shift hold, FF",+6.9,0,273.5,0.0,0.2,-17.4,285.3,6.7
   ``txeq``,Scan chains of the top,"shift hold, FF",+9.8,1,272.2,20.8,11.6,-45.2,299.4,5.5
   ``txeq``,All paths,"shift hold, FF",+6.9,0,273.5,0.0,0.2,-17.4,285.3,6.7
   ``txeq_lane``,Scan chains,"func hold, FF",+6.9,0,113.2,0.0,0.2,-17.4,96.5,6.7
   ``txeq_lane``,All paths,"func hold, FF",+6.9,0,113.2,0.0,0.2,-17.4,96.5,6.7
   ``txeq_lane``,Scan chains,"shift hold, FF",+6.9,0,113.2,0.0,0.2,-17.4,96.5,6.7
   ``txeq_lane``,All paths,"shift hold, FF",+6.9,0,113.2,0.0,0.2,-17.4,96.5,6.7

Inputs
------

SHA-256 of the netlists and parasitics that run release-1.5 read:

.. csv-table::
   :header: File,"SHA-256, first 16 digits"
   :widths: 70 30

   ``build/signoff/txeq_ro_write/layout/final.v``,``7d0b702851990a45``
   ``build/signoff/txeq_lane/layout/final.v``,``c7d60280aaf7a683``
   ``build/signoff/txeq_ro_write/parasitics/FF.spef``,``bb0156e5609b0714``
   ``build/signoff/txeq_ro_write/parasitics/SS.spef``,``bb0156e5609b0714``
   ``build/signoff/txeq_ro_write/parasitics/TT.spef``,``bb0156e5609b0714``
   ``build/signoff/txeq_lane/parasitics/FF.spef``,``e007fabac9ff1080``
   ``build/signoff/txeq_lane/parasitics/SS.spef``,``e007fabac9ff1080``
   ``build/signoff/txeq_lane/parasitics/TT.spef``,``e007fabac9ff1080``
