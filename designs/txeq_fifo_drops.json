{
 "top": "txeq",
 "files": [
  "build/eco/fifo_drops/src/rtl/txeq_pkg.sv",
  "build/eco/fifo_drops/src/rtl/txeq_adapt_pkg.sv",
  "build/eco/fifo_drops/src/rtl/txeq_ctl_pkg.sv",
  "build/eco/fifo_drops/src/rtl/txeq_tables_pkg.sv",
  "build/eco/fifo_drops/src/rtl/txeq_xform_pkg.sv",
  "build/eco/fifo_drops/src/rtl/txeq.sv",
  "build/eco/fifo_drops/src/rtl/txeq_acc_pipe.sv",
  "build/eco/fifo_drops/src/rtl/txeq_acc_ram.sv",
  "build/eco/fifo_drops/src/rtl/txeq_adapt.sv",
  "build/eco/fifo_drops/src/rtl/txeq_async_fifo.sv",
  "build/eco/fifo_drops/src/rtl/txeq_capture.sv",
  "build/eco/fifo_drops/src/rtl/txeq_clk_gate.sv",
  "build/eco/fifo_drops/src/rtl/txeq_clk_mux.sv",
  "build/eco/fifo_drops/src/rtl/txeq_cmul.sv",
  "build/eco/fifo_drops/src/rtl/txeq_frame_ram.sv",
  "build/eco/fifo_drops/src/rtl/txeq_fwd_transform.sv",
  "build/eco/fifo_drops/src/rtl/txeq_gradient.sv",
  "build/eco/fifo_drops/src/rtl/txeq_lane.sv",
  "build/eco/fifo_drops/src/rtl/txeq_lb_framer.sv",
  "build/eco/fifo_drops/src/rtl/txeq_pkt_dec.sv",
  "build/eco/fifo_drops/src/rtl/txeq_real_split.sv",
  "build/eco/fifo_drops/src/rtl/txeq_regs.sv",
  "build/eco/fifo_drops/src/rtl/txeq_reorder.sv",
  "build/eco/fifo_drops/src/rtl/txeq_rotate_eighth.sv",
  "build/eco/fifo_drops/src/rtl/txeq_rst_sync.sv",
  "build/eco/fifo_drops/src/rtl/txeq_sdf_butterfly.sv",
  "build/eco/fifo_drops/src/rtl/txeq_sdf_dif_stage.sv",
  "build/eco/fifo_drops/src/rtl/txeq_smp_rx.sv",
  "build/eco/fifo_drops/src/rtl/txeq_status.sv",
  "build/eco/fifo_drops/src/rtl/txeq_sync.sv",
  "build/eco/fifo_drops/src/rtl/txeq_weight_out.sv",
  "build/eco/fifo_drops/src/rtl/txeq_window.sv",
  "build/eco/fifo_drops/src/rtl/txeq_wt_ram.sv",
  "build/eco/fifo_drops/src/rtl/txeq_wt_writer.sv",
  "build/eco/fifo_drops/src/rtl/txeq_bin_eq.sv",
  "build/eco/fifo_drops/src/rtl/txeq_dac_port.sv",
  "build/eco/fifo_drops/src/rtl/txeq_frame_builder.sv",
  "build/eco/fifo_drops/src/rtl/txeq_inv_transform.sv",
  "build/eco/fifo_drops/src/rtl/txeq_out_stage.sv",
  "build/eco/fifo_drops/src/rtl/txeq_sdf_dit_stage.sv",
  "build/eco/fifo_drops/src/rtl/txeq_tag_queue.sv"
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
   "+test=packets +cases=tests/cases/release_1_3/packets",
   "+test=loadcost",
   "+test=pageswap",
   "+test=tones",
   "+test=adapt",
   "+test=reset_core",
   "+test=reset_dac",
   "+test=reset_mon",
   "+test=clocks",
   "+test=fifo_drops +seed=7 +cases=tests/cases/release_1_3/fifo_drops",
   "+test=reset_dac +seed=5"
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
