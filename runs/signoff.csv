name,figure,value
dvu_lane,bench_input_stall_cycles,0
dvu_lane,cell_area_um2,4794.09
dvu_lane,core_area_um2,14732.4
dvu_lane,die_area_um2,15291
dvu_lane,excepted_endpoints,392
dvu_lane,exceptions,12
dvu_lane,hold_slack_ns,0.00943
dvu_lane,max_delays_ns,0.938
dvu_lane,period_ns,0.938
dvu_lane,power_mw,50.7874
dvu_lane,setup_slack_ns,0.004151
dvu_lane,synth_cells,29104
dvu_lane,timed_endpoints,21724
dvu_lane,wire_length_um,220532
