name,figure,value
txeq,bench_frame_cycles,16
txeq,cell_area_um2,8060.25
txeq,core_area_um2,50224
txeq,die_area_um2,50730
txeq,excepted_endpoints,345
txeq,exceptions,19
txeq,hold_slack_ns,0.009842
txeq,max_delays_ns,10.909
txeq,period_ns,0.909
txeq,power_mw,136.764
txeq,setup_slack_ns,0.031158
txeq,synth_cells,37829
txeq,timed_endpoints,40572
txeq,wire_length_um,398555
txeq_lane,bench_frame_cycles,16
txeq_lane,cell_area_um2,4320.45
txeq_lane,core_area_um2,6916.29
txeq_lane,die_area_um2,7108.04
txeq_lane,excepted_endpoints,130
txeq_lane,exceptions,15
txeq_lane,hold_slack_ns,0.006913
txeq_lane,max_delays_ns,10.909
txeq_lane,period_ns,0.909
txeq_lane,power_mw,19.014
txeq_lane,setup_slack_ns,0.01955
txeq_lane,synth_cells,24812
txeq_lane,timed_endpoints,21352
txeq_lane,wire_length_um,89343
txeq_ro_write,bench_frame_cycles,16
txeq_ro_write,cell_area_um2,8060.25
txeq_ro_write,core_area_um2,50224
txeq_ro_write,die_area_um2,50730
txeq_ro_write,excepted_endpoints,345
txeq_ro_write,exceptions,19
txeq_ro_write,hold_slack_ns,0.009842
txeq_ro_write,max_delays_ns,10.909
txeq_ro_write,period_ns,0.909
txeq_ro_write,power_mw,136.77
txeq_ro_write,setup_slack_ns,0.03098
txeq_ro_write,synth_cells,38437
txeq_ro_write,timed_endpoints,40572
txeq_ro_write,wire_length_um,398724
