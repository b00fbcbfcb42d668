name,figure,value
txeq,bench_frame_cycles,16
txeq,cell_area_um2,7682.19
txeq,core_area_um2,50224
txeq,die_area_um2,50730
txeq,excepted_endpoints,345
txeq,exceptions,19
txeq,hold_slack_ns,0.00731
txeq,max_delays_ns,10.909
txeq,period_ns,0.909
txeq,power_mw,137.112
txeq,setup_slack_ns,0.029007
txeq,synth_cells,37855
txeq,timed_endpoints,40436
txeq,wire_length_um,393432
txeq_fifo_drops,bench_frame_cycles,16
txeq_fifo_drops,cell_area_um2,7752.94
txeq_fifo_drops,core_area_um2,50224
txeq_fifo_drops,die_area_um2,50730
txeq_fifo_drops,excepted_endpoints,345
txeq_fifo_drops,exceptions,19
txeq_fifo_drops,hold_slack_ns,0.007249
txeq_fifo_drops,max_delays_ns,10.909
txeq_fifo_drops,period_ns,0.909
txeq_fifo_drops,power_mw,137.311
txeq_fifo_drops,setup_slack_ns,0.006224
txeq_fifo_drops,synth_cells,37829
txeq_fifo_drops,timed_endpoints,40572
txeq_fifo_drops,wire_length_um,404727
txeq_lane,bench_frame_cycles,16
txeq_lane,cell_area_um2,4252.36
txeq_lane,core_area_um2,6916.29
txeq_lane,die_area_um2,7108.04
txeq_lane,excepted_endpoints,130
txeq_lane,exceptions,15
txeq_lane,hold_slack_ns,0.008291
txeq_lane,max_delays_ns,10.909
txeq_lane,period_ns,0.909
txeq_lane,power_mw,19.1029
txeq_lane,setup_slack_ns,0.019787
txeq_lane,synth_cells,24812
txeq_lane,timed_endpoints,21352
txeq_lane,wire_length_um,89207.7
