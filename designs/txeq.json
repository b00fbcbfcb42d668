{
 "top": "txeq",
 "files": [
  "rtl/txeq_pkg.sv",
  "rtl/txeq_adapt_pkg.sv",
  "rtl/txeq_ctl_pkg.sv",
  "rtl/txeq_tables_pkg.sv",
  "rtl/txeq_xform_pkg.sv",
  "rtl/txeq.sv",
  "rtl/txeq_acc_pipe.sv",
  "rtl/txeq_acc_ram.sv",
  "rtl/txeq_adapt.sv",
  "rtl/txeq_async_fifo.sv",
  "rtl/txeq_capture.sv",
  "rtl/txeq_clk_gate.sv",
  "rtl/txeq_clk_mux.sv",
  "rtl/txeq_cmul.sv",
  "rtl/txeq_frame_ram.sv",
  "rtl/txeq_fwd_transform.sv",
  "rtl/txeq_gradient.sv",
  "rtl/txeq_lane.sv",
  "rtl/txeq_lb_framer.sv",
  "rtl/txeq_pkt_dec.sv",
  "rtl/txeq_real_split.sv",
  "rtl/txeq_regs.sv",
  "rtl/txeq_reorder.sv",
  "rtl/txeq_rotate_eighth.sv",
  "rtl/txeq_rst_sync.sv",
  "rtl/txeq_sdf_butterfly.sv",
  "rtl/txeq_sdf_dif_stage.sv",
  "rtl/txeq_smp_rx.sv",
  "rtl/txeq_status.sv",
  "rtl/txeq_sync.sv",
  "rtl/txeq_weight_out.sv",
  "rtl/txeq_window.sv",
  "rtl/txeq_wt_ram.sv",
  "rtl/txeq_wt_writer.sv",
  "rtl/txeq_bin_eq.sv",
  "rtl/txeq_dac_port.sv",
  "rtl/txeq_frame_builder.sv",
  "rtl/txeq_inv_transform.sv",
  "rtl/txeq_out_stage.sv",
  "rtl/txeq_sdf_dit_stage.sv",
  "rtl/txeq_tag_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "dac_clk0",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "dac_clk1",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "dac_clk2",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "dac_clk3",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "mon_clk",
   "period_ns": 1.818,
   "target_ns": 1.818
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "dac_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "dac_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "dac_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "dac_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "mon_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "txeq_tb",
  "files": [
   "tb/txeq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=packets",
   "+test=loadcost",
   "+test=pageswap",
   "+test=tones",
   "+test=adapt",
   "+test=reset_core",
   "+test=reset_dac",
   "+test=reset_mon",
   "+test=clocks",
   "+test=fifo_drops +seed=7",
   "+test=ro_write +seed=5"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/txeq_model.py",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "txeq_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/txeq.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
