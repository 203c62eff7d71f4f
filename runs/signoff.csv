name,figure,value
dvu_lane,bench_input_stall_cycles,0
dvu_lane,cell_area_um2,4810.35
dvu_lane,core_area_um2,14732.4
dvu_lane,die_area_um2,15291
dvu_lane,excepted_endpoints,392
dvu_lane,exceptions,12
dvu_lane,hold_slack_ns,0.009529
dvu_lane,max_delays_ns,0.938
dvu_lane,period_ns,0.938
dvu_lane,setup_slack_ns,-0.002198
dvu_lane,synth_cells,29104
dvu_lane,timed_endpoints,21724
dvu_lane,wire_length_um,224607
