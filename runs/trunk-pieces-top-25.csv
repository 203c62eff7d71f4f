# scripts/trunk_pieces.py --level dvu build/dvu/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M3,1.62,413.784,204.066,413.802,205.704,BUFx16f_ASAP7_75t_L,3,0,ring_tree/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M3,1.155,412.056,203.955,412.074,205.128,BUFx16f_ASAP7_75t_L,3,0,ring_tree1/A,BUFx16f_ASAP7_75t_L,0.03
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M4,1.08,412.053,203.952,413.157,203.976,BUFx16f_ASAP7_75t_L,3,0,ring_tree0/A,BUFx16f_ASAP7_75t_L,0.015
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M2,1.08,361.764,196.704,362.862,196.722,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,0.135
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M2,1.152,360.612,196.902,361.782,196.92,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,1.062
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M4,1.089,359.52,196.8,360.633,196.824,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,2.211
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M4,3.561,355.68,197.136,359.265,197.16,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,3.58
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,1.392,418.224,205.296,419.64,205.32,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.006
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,2.643,415.581,205.2,418.248,205.224,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.039
dvu,clknet_1_1_0_ring_clock_register_clock,tree level net,,M5,1.38,250.08,192.288,250.104,193.692,BUFx12f_ASAP7_75t_L,12,0,clkbuf_leaf_9_ring_clock_register_clock/A,BUFx8_ASAP7_75t_L,0.096
dvu,ring_clock_gate_clock,"H-tree, tap or feed",,M4,1.113,412.704,204.72,413.841,204.744,BUFx16f_ASAP7_75t_L,1,0,ring_clock_gate/Y,BUFx16f_ASAP7_75t_L,0.213
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,7.728,326.064,7.104,333.816,7.128,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,40.019
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,1.68,362.88,8.016,364.584,8.04,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,9.244
dvu,clock_tree001_clock,"H-tree, tap or feed",yes,M4,4.845,116.688,7.728,121.557,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/A,BUFx16f_ASAP7_75t_L,0.729
dvu,clock_south_normal_register_1_delay2_1_clock,delay chain link,,M4,4.716,117.177,7.632,121.917,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_1_delay0_2_clock,delay chain link,,M5,1.148,117.312,6.916,117.336,8.088,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_2/Y,BUFx4_ASAP7_75t_L,0.106
dvu,clock_south_normal_gate_1_delay0_3_clock,delay chain link,,M4,1.815,116.889,7.68,118.728,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_4/A,BUFx4_ASAP7_75t_L,0.189
dvu,clknet_1_0__leaf_clock_south_normal_gate_1_clock,leaf level net,,M4,1.104,82.656,11.52,83.784,11.544,BUFx16f_ASAP7_75t_L,2,0,u_spine.gen_lane\[0\].u_beat_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.296
dvu,clknet_1_1__leaf_clock_south_normal_gate_1_clock,leaf level net,,M2,1.08,142.776,11.376,143.874,11.394,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_clock_south_normal_gate_1_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M2,40.356,232.524,7.938,272.898,7.956,BUFx16f_ASAP7_75t_L,2,0,clock_tree011/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M2,9.756,222.768,7.668,232.542,7.686,BUFx16f_ASAP7_75t_L,2,0,clock_tree011/A,BUFx16f_ASAP7_75t_L,40.338
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,4.221,218.544,7.92,222.789,7.944,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/Y,BUFx16f_ASAP7_75t_L,45.168
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,44.964,173.337,7.92,218.325,7.944,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,1.767,222.873,8.496,224.664,8.52,BUFx16f_ASAP7_75t_L,3,0,clock_tree010_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_sequencer.tile_clk,first net below a root,,M3,1.35,251.928,203.076,251.946,204.444,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_sequencer.tile_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M4,3.024,242.817,201.696,245.865,201.72,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_3_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M3,1.731,251.352,200.067,251.37,201.816,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_5_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.316
dvu,clknet_1_1__leaf_clock_north_normal_register_2_clock,leaf level net,,M3,1.35,270.468,190.836,270.486,192.204,BUFx16f_ASAP7_75t_L,15,0,clkbuf_leaf_20_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.085
dvu,clock_south_normal_register_2_delay2_1_clock,delay chain link,,M4,3.696,218.448,7.632,222.168,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay1_1/A,BUFx4_ASAP7_75t_L,0.384
dvu,clock_south_normal_register_2_delay0_3_clock,delay chain link,,M4,3.075,219.165,7.584,222.264,7.608,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_4/A,BUFx4_ASAP7_75t_L,1.587
dvu,clock_south_normal_gate_2_delay2_1_clock,delay chain link,,M4,5.148,222.189,8.208,227.361,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay1_1_clock,delay chain link,,M4,5.112,222.477,8.16,227.613,8.184,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_2_clock,delay chain link,,M4,4.725,222.864,7.92,227.613,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_3_clock,delay chain link,,M4,5.148,222.549,7.968,227.721,7.992,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/Y,BUFx4_ASAP7_75t_L,0.063
dvu,clknet_0_u_spine.gen_lane\[2\].lane_beat_clk,first net below a root,,M4,1.047,234.969,11.424,236.04,11.448,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_spine.gen_lane\[2\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_beat_clk,first net below a root,,M2,1.296,240.768,11.484,242.082,11.502,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_spine.gen_lane\[2\].lane_beat_clk/Y,BUFx16f_ASAP7_75t_L,2.743
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.476,238.932,11.826,240.426,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.008,240.408,11.826,241.434,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_south_normal_gate_2_clock,leaf level net,,M4,1.152,253.2,11.184,254.376,11.208,BUFx16f_ASAP7_75t_L,1,0,u_spine.u_centre_cfg_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,17.103
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M4,1.68,315.024,7.632,316.728,7.656,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,6.48
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M2,2.727,320.364,7.668,323.109,7.686,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,0.099
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M4,1.161,319.2,7.872,320.385,7.896,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,2.824
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M3,3.636,323.28,7.776,323.298,11.43,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,0.03
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.191,318.201,7.632,319.416,7.656,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_register_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.135
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M3,1.077,318.276,7.635,318.294,8.73,BUFx16f_ASAP7_75t_L,4,0,clock_south_port_register_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.05
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M2,2.016,326.052,7.506,328.086,7.524,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_gate_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.396
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.104,323.136,7.632,324.264,7.656,BUFx16f_ASAP7_75t_L,4,0,clock_tree011_top/Y,BUFx16f_ASAP7_75t_L,0.027
dvu,clock_north_normal_gate_3_clock,"H-tree, tap or feed",yes,M4,1.296,330.096,200.592,331.416,200.616,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_north_normal_gate_3_clock/A,BUFx16f_ASAP7_75t_L,7.071
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,3.153,340.32,196.848,343.497,196.872,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.104
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M3,1.047,360.252,196.236,360.27,197.301,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M4,2.163,361.149,196.848,363.336,196.872,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[5\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.684,339.696,194.352,339.72,196.06,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.552
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,1.17,340.128,196.236,340.146,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.152,360.792,197.316,361.962,197.334,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.152,376.224,197.232,377.4,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,2.89
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,2.427,295.632,194.979,295.65,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.03
dvu,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.116,311.184,194.886,312.318,194.904,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.71,327.06,192.996,327.078,194.724,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M3,1.008,344.844,197.748,344.862,198.774,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.14,343.776,197.712,343.8,198.876,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.099
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,2.116,331.824,196.8,331.848,198.94,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.042
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.38,354.72,195.936,354.744,197.34,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.434
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,1.08,343.725,198.576,344.829,198.6,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,1.476,360.717,197.76,362.217,197.784,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.476
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.728,342.096,194.928,342.12,196.68,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.045
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,359.676,197.046,359.694,198.234,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.285
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M3,1.98,295.128,195.966,295.146,197.964,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M4,1.119,295.665,195.696,296.808,195.72,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.338
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M3,1.209,295.308,196.467,295.326,197.694,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M5,1.296,344.88,197.088,344.904,198.408,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.36
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,3.264,332.832,197.28,336.12,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.102
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.004,354.768,197.188,354.792,198.216,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,1.233,354.78,195.426,354.798,196.677,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.162
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.581,344.016,197.28,345.621,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.021
dvu,u_sequencer.error_clk,clock gate output,,M4,1.62,292.461,190.368,294.105,190.392,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.109
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M3,1.44,295.812,189.756,295.83,191.214,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.162
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M2,1.116,289.944,191.736,291.078,191.754,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_2_3_0_clock_north_normal_register_3_clock,tree level net,,M2,1.548,348.984,191.106,350.55,191.124,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_34_clock_north_normal_register_3_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay2_1_clock,delay chain link,,M4,4.716,318.489,7.44,323.229,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay0_1_clock,delay chain link,,M4,2.832,323.184,7.776,326.04,7.8,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_1/Y,BUFx4_ASAP7_75t_L,2.33
dvu,clock_south_normal_register_3_clock,"H-tree, tap or feed",,M4,1.599,316.401,11.424,318.024,11.448,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_south_normal_register_3_clock/A,BUFx16f_ASAP7_75t_L,0.189
dvu,clock_south_normal_register_3_clock,"H-tree, tap or feed",,M5,3.52,323.52,7.684,323.544,11.228,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_register_3/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_port_register_3_delay0_1_clock,delay chain link,,M4,1.104,322.176,8.208,323.304,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_2/A,BUFx4_ASAP7_75t_L,3.944
dvu,clock_south_port_register_3_delay0_2_clock,delay chain link,,M4,1.965,326.064,8.304,328.053,8.328,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_3/A,BUFx4_ASAP7_75t_L,0.177
dvu,clock_south_port_register_3_delay0_4_clock,delay chain link,,M4,1.344,322.128,8.784,323.496,8.808,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_4/Y,BUFx4_ASAP7_75t_L,3.63
dvu,clknet_0_clock_south_normal_gate_3_clock,first net below a root,,M4,1.665,333.456,11.664,335.145,11.688,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_gate_3_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[3\].lane_cfg_clk,first net below a root,,M2,1.584,343.872,11.826,345.474,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[3\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.152,410.784,8.208,411.96,8.232,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,36.103
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,3.504,420.144,8.448,423.672,8.472,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,45.458
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,3.264,519.648,8.064,522.936,8.088,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/A,BUFx16f_ASAP7_75t_L,51.912
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M4,3.456,519.408,7.728,522.888,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/A,BUFx16f_ASAP7_75t_L,45.174
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M4,1.107,474.189,7.632,475.32,7.656,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/A,BUFx16f_ASAP7_75t_L,0.201
dvu,clock_tree100_clock,"H-tree, tap or feed",yes,M4,2.208,442.56,8.16,444.792,8.184,BUFx16f_ASAP7_75t_L,2,0,clock_tree100_top/A,BUFx16f_ASAP7_75t_L,18.69
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M5,1.004,427.536,7.108,427.56,8.136,BUFx16f_ASAP7_75t_L,4,0,clock_south_port_gate_4_delay2_1/A,BUFx4_ASAP7_75t_L,0.027
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M4,1.233,423.744,7.104,425.001,7.128,BUFx16f_ASAP7_75t_L,4,0,clock_tree100_top/Y,BUFx16f_ASAP7_75t_L,0.111
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M3,1.08,403.2,200.79,403.218,201.888,BUFx16f_ASAP7_75t_L,4,0,clock_north_normal_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M4,1.944,403.197,201.072,405.165,201.096,BUFx16f_ASAP7_75t_L,4,0,clock_north_port_register_4_delay2_1/A,BUFx4_ASAP7_75t_L,0.117
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M4,3.672,405.141,201.264,408.837,201.288,BUFx16f_ASAP7_75t_L,4,0,clock_north_normal_register_4_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,1.44,403.056,201.84,404.52,201.864,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,3.744
dvu,clknet_2_0__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.404,405.033,195.072,406.461,195.096,BUFx16f_ASAP7_75t_L,10,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M4,1.224,405.897,194.928,407.145,194.952,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.015
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,1.78,391.776,193.104,391.8,194.908,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.248,398.4,194.544,399.672,194.568,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,6.502
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,1.028,419.136,193.536,419.16,194.588,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.379
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M3,1.17,405.252,194.346,405.27,195.534,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.246
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M5,1.18,405.936,192.644,405.96,193.848,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.285
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.188,406.368,193.77,407.574,193.788,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M4,1.617,419.04,193.968,420.681,193.992,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.165
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,1.512,421.488,193.194,421.506,194.724,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.689,390.492,193.194,390.51,194.901,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,clknet_0_u_merge.entry_clk,first net below a root,,M4,1.167,397.905,197.712,399.096,197.736,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_merge.entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.entry_clk,first net below a root,,M5,1.66,430.896,200.132,430.92,201.816,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_merge.entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M2,1.242,385.848,205.956,387.108,205.974,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M3,1.62,396.576,204.606,396.594,206.244,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_2_1__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,1.422,406.008,205.542,406.026,206.982,BUFx16f_ASAP7_75t_L,15,0,u_output_fifo.gen_entry\[11\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.067
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,1.785,409.152,205.536,410.961,205.56,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[0\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.021
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M3,1.383,433.152,206.931,433.17,208.332,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,2.352,396.816,205.536,399.192,205.56,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.645
dvu,clknet_0_u_output_fifo.gen_entry\[11\].entry_clk,first net below a root,,M4,1.275,391.029,206.112,392.328,206.136,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.136
dvu,clknet_0_u_output_fifo.gen_entry\[11\].entry_clk,first net below a root,,M3,1.71,432.396,206.766,432.414,208.494,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[12\].entry_clk,first net below a root,,M3,1.17,428.256,207.036,428.274,208.224,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[12\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[13\].entry_clk,clock gate output,,M2,1.476,408.384,206.226,409.878,206.244,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[13\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[13\].entry_clk,first net below a root,,M4,1.191,388.329,205.728,389.544,205.752,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[13\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.022
dvu,u_output_fifo.gen_entry\[14\].entry_clk,clock gate output,,M3,1.584,406.404,205.686,406.422,207.288,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[14\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.342
dvu,clknet_0_u_output_fifo.gen_entry\[14\].entry_clk,first net below a root,,M4,1.389,392.16,206.448,393.573,206.472,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[14\].entry_clk,first net below a root,,M3,1.305,393.3,205.146,393.318,206.469,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.09
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.248,423.84,206.496,423.864,207.768,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.066
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,1.149,422.352,206.544,423.525,206.568,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.233
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,1.029,408.144,205.152,409.197,205.176,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[15\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.008,433.728,207.456,433.752,208.488,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.314
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,2.16,395.232,204.384,397.416,204.408,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,3.667
dvu,clknet_0_u_output_fifo.gen_entry\[1\].entry_clk,first net below a root,,M4,1.323,409.749,206.88,411.096,206.904,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.015
dvu,u_output_fifo.gen_entry\[3\].entry_clk,clock gate output,,M3,1.281,407.52,206.226,407.538,207.525,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.3
dvu,clknet_0_u_output_fifo.gen_entry\[3\].entry_clk,first net below a root,,M3,1.17,390.42,203.256,390.438,204.444,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.27
dvu,clknet_0_u_output_fifo.gen_entry\[4\].entry_clk,first net below a root,,M3,1.71,428.4,206.766,428.418,208.494,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[4\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[5\].entry_clk,clock gate output,,M4,1.404,407.337,204.048,408.765,204.072,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[5\].entry_clk,first net below a root,,M5,1.188,396.72,205.536,396.744,206.748,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[5\].entry_clk/A,BUFx12f_ASAP7_75t_L,4.071
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M4,1.155,409.245,205.104,410.424,205.128,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.201
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M5,3.2,387.168,203.716,387.192,206.94,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[6\].entry_clk/A,BUFx12f_ASAP7_75t_L,1.464
dvu,clknet_0_u_output_fifo.gen_entry\[7\].entry_clk,first net below a root,,M4,1.152,409.2,205.392,410.376,205.416,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.009
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M4,1.044,469.041,197.184,470.109,197.208,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.381
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.605,484.032,197.952,485.661,197.976,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.141
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,1.347,456.333,196.704,457.704,196.728,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,2.16,480.0,195.936,480.024,198.12,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.102
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.656,473.292,197.046,474.966,197.064,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.152,461.52,197.088,461.544,198.264,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.248,471.84,197.52,473.112,197.544,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.177
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.152,461.424,196.8,461.448,197.976,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.2,484.512,196.608,484.536,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.075
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M4,1.044,459.321,197.856,460.389,197.88,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.057
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M3,1.353,459.324,196.506,459.342,197.877,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.264
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M3,1.065,473.976,196.611,473.994,197.694,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.144
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M3,1.17,460.584,197.046,460.602,198.234,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.033
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.152,445.632,194.112,446.808,194.136,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.597
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,1.116,457.416,196.668,457.434,197.802,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,457.884,196.506,457.902,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,1.776,464.88,196.224,466.68,196.248,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk/Y,BUFx16f_ASAP7_75t_L,5.898
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M3,1.71,458.172,195.966,458.19,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M2,1.152,459.288,197.784,460.458,197.802,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M3,2.052,458.244,195.426,458.262,197.496,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.318
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,2.9,442.656,192.624,442.68,195.548,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.008,457.272,196.236,457.29,197.262,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.071
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,2.862,473.868,195.696,473.886,198.576,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,2.736,467.76,197.232,470.52,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,3.665
dvu,clock_north_normal_register_4_delay1_1_clock,delay chain link,,M4,1.017,407.904,201.408,408.945,201.432,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_4_delay1_1/Y,BUFx4_ASAP7_75t_L,0.015
dvu,clock_north_normal_register_4_delay0_1_clock,delay chain link,,M4,1.152,399.792,201.024,400.968,201.048,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_4_delay0_1/Y,BUFx4_ASAP7_75t_L,2.938
dvu,clock_north_normal_register_4_delay0_1_clock,delay chain link,,M4,2.535,394.089,201.6,396.648,201.624,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_4_delay0_2/A,BUFx4_ASAP7_75t_L,0.322
dvu,clknet_1_0__leaf_clock_north_normal_register_4_clock,leaf level net,,M4,1.479,375.801,191.808,377.304,191.832,BUFx16f_ASAP7_75t_L,9,0,clkbuf_leaf_19_clock_north_normal_register_4_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_register_4_clock,leaf level net,,M4,1.656,464.289,196.272,465.969,196.296,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_10_clock_north_normal_register_4_clock/A,BUFx8_ASAP7_75t_L,0.009
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,6.336,407.085,202.128,413.445,202.152,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_north_port_register_4_clock/A,BUFx16f_ASAP7_75t_L,0.195
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,5.544,401.541,201.792,407.109,201.816,BUFx16f_ASAP7_75t_L,1,0,clock_north_port_register_4/Y,BUFx16f_ASAP7_75t_L,1.532
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M2,1.26,400.284,201.564,401.562,201.582,BUFx16f_ASAP7_75t_L,1,0,clock_north_port_register_4/Y,BUFx16f_ASAP7_75t_L,0.27
dvu,clock_north_port_gate_4_delay1_1_clock,delay chain link,,M4,1.299,403.197,200.4,404.52,200.424,BUFx4_ASAP7_75t_L,1,0,clock_north_port_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_port_gate_4_clock,"H-tree, tap or feed",yes,M5,1.2,398.4,206.304,398.424,207.528,BUFx16f_ASAP7_75t_L,1,0,u_output_fifo.u_output_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.197
dvu,clknet_0_u_output_fifo.output_clk,first net below a root,,M5,1.664,405.648,208.452,405.672,210.14,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.output_clk/A,BUFx12f_ASAP7_75t_L,0.066
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M4,1.488,435.312,7.872,436.824,7.896,BUFx12f_ASAP7_75t_L,14,0,clkbuf_leaf_17_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M4,1.029,431.04,11.472,432.093,11.496,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_spine.gen_lane\[4\].lane_beat_clk/Y,BUFx16f_ASAP7_75t_L,0.141
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M2,1.26,435.312,11.646,436.59,11.664,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_spine.gen_lane\[4\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_spine.gen_lane\[4\].u_cfg_gate.u_icg_clock_delay1_1_clock,delay chain link,,M4,1.203,441.357,11.232,442.584,11.256,BUFx4_ASAP7_75t_L,1,0,u_spine.gen_lane\[4\].u_cfg_gate.u_icg_clock_delay1_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_cfg_clk,first net below a root,,M2,1.512,439.956,11.826,441.486,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[4\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_4_clock,"H-tree, tap or feed",,M2,2.376,421.56,8.046,423.954,8.064,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_south_normal_register_4_clock/A,BUFx16f_ASAP7_75t_L,0.063
dvu,clknet_0_clock_south_normal_register_4_clock,first net below a root,,M4,3.12,424.128,12.24,427.272,12.264,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_clock_south_normal_register_4_clock/A,BUFx16f_ASAP7_75t_L,2.825
dvu,clknet_0_clock_south_port_gate_4_clock,first net below a root,,M3,1.08,301.464,12.636,301.482,13.734,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_port_gate_4_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_skid_buffer.head_clk,first net below a root,,M4,1.143,369.321,7.392,370.488,7.416,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_u_skid_buffer.head_clk/Y,BUFx16f_ASAP7_75t_L,0.129
dvu,clknet_1_1__leaf_u_skid_buffer.head_clk,leaf level net,,M3,2.124,422.1,6.282,422.118,8.424,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_10_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_u_skid_buffer.head_clk,leaf level net,,M4,1.467,430.341,6.096,431.832,6.12,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_15_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_u_skid_buffer.head_clk,leaf level net,,M5,1.492,428.736,3.12,428.76,4.636,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_17_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.288
dvu,clknet_1_0__leaf_u_skid_buffer.spare_clk,leaf level net,,M3,1.242,383.472,2.106,383.49,3.366,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_19_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_u_skid_buffer.spare_clk,leaf level net,,M4,1.431,380.985,6.24,382.44,6.264,BUFx16f_ASAP7_75t_L,10,0,clkbuf_1_0__f_u_skid_buffer.spare_clk/Y,BUFx16f_ASAP7_75t_L,0.243
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M4,1.08,408.057,2.832,409.161,2.856,BUFx16f_ASAP7_75t_L,12,0,clkbuf_leaf_15_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,1.076
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M3,2.523,411.192,2.643,411.21,5.184,BUFx16f_ASAP7_75t_L,12,0,clkbuf_1_1__f_u_skid_buffer.spare_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M4,1.719,412.809,3.264,414.552,3.288,BUFx16f_ASAP7_75t_L,12,0,clkbuf_leaf_9_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,1.315
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M2,1.08,411.732,3.114,412.83,3.132,BUFx16f_ASAP7_75t_L,12,0,clkbuf_leaf_15_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,1.703
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M3,1.782,428.868,2.844,428.886,4.644,BUFx16f_ASAP7_75t_L,12,0,clkbuf_leaf_12_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,1.306
dvu,clknet_1_1__leaf_u_skid_buffer.spare_clk,leaf level net,,M3,1.188,429.084,4.626,429.102,5.832,BUFx16f_ASAP7_75t_L,12,0,clkbuf_leaf_7_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,0.684
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,1.377,522.672,7.968,524.073,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree101_top/A,BUFx16f_ASAP7_75t_L,0.135
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M3,3.276,524.376,8.136,524.394,11.43,BUFx16f_ASAP7_75t_L,2,0,u_lane5_clock_delay1/A,BUFx4_ASAP7_75t_L,0.126
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,1.725,522.72,8.256,524.469,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.045
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M5,1.404,524.928,6.852,524.952,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,4.005,525.552,7.632,529.581,7.656,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_5_delay2_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_normal_gate_5_delay0_1_clock,delay chain link,,M4,5.148,498.777,200.4,503.949,200.424,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_gate_5/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.044,521.169,197.472,522.237,197.496,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.089,521.064,195.075,521.082,196.182,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.152,521.064,196.164,521.082,197.334,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M3,2.016,523.764,196.47,523.782,198.504,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.071,522.177,196.896,523.272,196.92,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.292,507.84,197.764,507.864,199.08,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.242
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.08,510.048,196.326,510.066,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.809,534.096,195.507,534.114,197.334,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.233,525.636,194.931,525.654,196.182,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.404,525.633,196.08,527.061,196.104,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.032
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M2,1.116,527.04,195.966,528.174,195.984,BUFx16f_ASAP7_75t_L,7,0,clkbuf_1_1__f_clock_north_normal_gate_5_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M5,2.348,516.432,196.612,516.456,198.984,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.033
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.052,515.808,197.956,515.832,199.032,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.255
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.98,526.536,196.776,526.554,198.774,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_north_normal_register_5_clock,first net below a root,,M4,1.665,518.064,195.072,519.753,195.096,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_clock_north_normal_register_5_clock/Y,BUFx16f_ASAP7_75t_L,5.607
dvu,clknet_0_clock_north_normal_register_5_clock,first net below a root,,M4,1.743,508.785,195.12,510.552,195.144,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1_0_clock_north_normal_register_5_clock/A,BUFx12f_ASAP7_75t_L,8.05
dvu,clknet_0_clock_north_normal_register_5_clock,first net below a root,,M2,1.008,507.78,194.976,508.806,194.994,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1_0_clock_north_normal_register_5_clock/A,BUFx12f_ASAP7_75t_L,7.146
dvu,clknet_2_1_0_clock_north_normal_register_5_clock,tree level net,,M4,3.84,502.848,200.928,506.712,200.952,BUFx12f_ASAP7_75t_L,4,0,clkbuf_4_7__f_clock_north_normal_register_5_clock/A,BUFx16f_ASAP7_75t_L,3.174
dvu,clock_south_normal_register_5_delay2_1_clock,delay chain link,,M4,1.269,523.248,8.736,524.541,8.76,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_5_delay0_1_clock,delay chain link,,M5,1.024,525.6,8.004,525.624,9.052,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay0_1/Y,BUFx4_ASAP7_75t_L,4.045
dvu,clock_south_normal_gate_5_delay0_4_clock,delay chain link,,M4,4.716,519.801,7.632,524.541,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_4/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_5_clock,"H-tree, tap or feed",,M4,1.017,545.28,11.52,546.321,11.544,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_south_normal_gate_5_clock/A,BUFx16f_ASAP7_75t_L,0.093
dvu,clknet_0_clock_south_normal_gate_5_clock,first net below a root,,M4,1.536,545.616,11.472,547.176,11.496,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_gate_5_clock/Y,BUFx16f_ASAP7_75t_L,0.141
dvu,clock_tree110_clock,"H-tree, tap or feed",yes,M4,2.025,674.016,8.304,676.065,8.328,BUFx16f_ASAP7_75t_L,2,0,clock_tree110/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,3.204,622.077,7.776,625.305,7.8,BUFx16f_ASAP7_75t_L,3,0,clock_tree110_top/Y,BUFx16f_ASAP7_75t_L,0.619
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,4.752,625.281,7.68,630.057,7.704,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.236
dvu,clock_south_normal_register_6_delay2_1_clock,delay chain link,,M4,4.464,620.709,7.44,625.197,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay1_1/A,BUFx4_ASAP7_75t_L,0.159
dvu,clock_south_normal_register_6_delay0_2_clock,delay chain link,,M4,4.521,625.296,7.92,629.841,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_6_delay0_5_clock,delay chain link,,M4,5.544,625.173,7.872,630.741,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_6_clock,first net below a root,,M2,1.152,637.812,11.646,638.982,11.664,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_6_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[6\].lane_beat_clk,first net below a root,,M4,2.592,636.153,11.664,638.769,11.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_spine.gen_lane\[6\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree111_clock,"H-tree, tap or feed",yes,M4,1.029,724.8,8.496,725.853,8.52,BUFx16f_ASAP7_75t_L,2,0,clock_tree111_top/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_7_clock,first net below a root,,M3,1.17,705.096,14.256,705.114,15.444,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_7_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,2.484,708.66,11.484,711.162,11.502,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,1.332,711.144,11.556,712.494,11.574,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_lane7_clock_delay0_clock,delay chain link,,M4,1.029,724.8,11.664,725.853,11.688,BUFx4_ASAP7_75t_L,1,0,clock_tree111_lane/A,BUFx16f_ASAP7_75t_L,0.0
