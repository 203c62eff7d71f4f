name,figure,value
dvu,bench_input_stall_cycles,0
dvu,cell_area_um2,4248.79
dvu,core_area_um2,167354
dvu,die_area_um2,169621
dvu,excepted_endpoints,699
dvu,exceptions,17
dvu,hold_slack_ns,0.009844
dvu,max_delays_ns,0.938
dvu,period_ns,0.938
dvu,power_mw,416.246
dvu,setup_slack_ns,0.004
dvu,synth_cells,15966
dvu,timed_endpoints,29318
dvu,wire_length_um,421752
dvu_lane,bench_input_stall_cycles,0
dvu_lane,cell_area_um2,4653.21
dvu_lane,core_area_um2,14732.4
dvu_lane,die_area_um2,15291
dvu_lane,excepted_endpoints,392
dvu_lane,exceptions,12
dvu_lane,hold_slack_ns,0.012435
dvu_lane,max_delays_ns,0.938
dvu_lane,period_ns,0.938
dvu_lane,power_mw,50.9515
dvu_lane,setup_slack_ns,0.022284
dvu_lane,synth_cells,29329
dvu_lane,timed_endpoints,21724
dvu_lane,wire_length_um,226246
