# scripts/trunk_pieces.py --level dvu build/dvu/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,151.632,205.104,155.592,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,10.758
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,167.616,205.104,171.576,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,26.713
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.84,175.68,205.104,179.544,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,34.773
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,183.552,205.104,187.512,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,42.642
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,199.536,205.104,203.496,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,58.623
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.888,187.584,205.104,191.496,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,46.673
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.888,203.568,205.104,207.48,205.128,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,62.654
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M2,1.683,412.101,205.146,413.802,205.164,BUFx16f_ASAP7_75t_L,3,0,ring_tree1/A,BUFx16f_ASAP7_75t_L,0.075
dvu,ring_tree01_clock,"H-tree, tap or feed",yes,M4,1.248,294.768,205.056,296.04,205.08,BUFx16f_ASAP7_75t_L,2,0,ring_tree010/A,BUFx16f_ASAP7_75t_L,16.476
dvu,ring_tree01_clock,"H-tree, tap or feed",yes,M4,1.617,310.896,205.056,312.537,205.08,BUFx16f_ASAP7_75t_L,2,0,ring_tree010/A,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,3.141,263.04,204.912,266.205,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,7.35
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,7.995,266.181,205.008,274.2,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,8.41
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,2.805,279.36,204.912,282.189,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,18.67
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,8.064,282.165,205.008,290.253,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,21.313
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,4.731,290.229,204.912,294.984,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,17.824
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,2.289,295.824,204.912,298.137,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,14.671
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,8.424,298.113,205.008,306.561,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,6.247
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,4.839,306.537,204.912,311.4,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,1.408
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,2.256,418.224,205.344,420.504,205.368,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,2.715,415.509,205.2,418.248,205.224,BUFx16f_ASAP7_75t_L,2,0,ring_tree_top/Y,BUFx16f_ASAP7_75t_L,0.027
dvu,clknet_1_0_0_ring_clock_register_clock,tree level net,,M3,1.98,225.108,191.916,225.126,193.914,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_3_ring_clock_register_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_tree_clock,"H-tree, tap or feed",yes,M3,1.008,373.608,7.938,373.626,8.964,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/A,BUFx16f_ASAP7_75t_L,0.03
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,1.344,190.656,7.872,192.024,7.896,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/A,BUFx16f_ASAP7_75t_L,18.39
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,1.872,310.128,7.968,312.024,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,61.804
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,4.209,215.28,7.728,219.513,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/A,BUFx16f_ASAP7_75t_L,43.014
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,3.747,330.045,7.632,333.816,7.656,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,40.013
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,3.924,326.121,7.728,330.069,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,43.759
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,4.707,222.765,7.728,227.496,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/A,BUFx16f_ASAP7_75t_L,50.499
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,3.837,319.008,7.92,322.869,7.944,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,50.959
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,3.276,322.845,7.824,326.145,7.848,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,47.683
dvu,clock_tree001_clock,"H-tree, tap or feed",yes,M4,4.401,117.024,8.448,121.449,8.472,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/A,BUFx16f_ASAP7_75t_L,0.447
dvu,clock_tree001_top_clock,"H-tree, tap or feed",yes,M4,1.296,122.544,8.304,123.864,8.328,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/Y,BUFx16f_ASAP7_75t_L,0.069
dvu,clock_south_normal_register_1_delay2_1_clock,delay chain link,,M4,4.716,117.177,7.632,121.917,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_1_delay0_2_clock,delay chain link,,M4,4.137,122.4,7.872,126.561,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_1_delay0_4_clock,delay chain link,,M4,4.317,122.976,7.632,127.317,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay0_5/A,BUFx4_ASAP7_75t_L,0.237
dvu,clock_south_normal_register_1_delay0_5_clock,delay chain link,,M4,1.179,121.893,7.824,123.096,7.848,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1/A,BUFx16f_ASAP7_75t_L,0.009
dvu,clock_south_normal_register_1_clock,"H-tree, tap or feed",,M2,1.476,120.744,7.866,122.238,7.884,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_register_1/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_1_delay0_3_clock,delay chain link,,M4,3.927,116.889,7.728,120.84,7.752,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_4/A,BUFx4_ASAP7_75t_L,0.141
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,44.343,173.337,7.68,217.704,7.704,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/Y,BUFx16f_ASAP7_75t_L,0.153
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M2,46.188,226.692,7.506,272.898,7.524,BUFx16f_ASAP7_75t_L,2,0,clock_tree011/A,BUFx16f_ASAP7_75t_L,0.333
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,8.097,218.592,7.44,226.713,7.464,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/Y,BUFx16f_ASAP7_75t_L,45.218
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,4.32,222.873,8.448,227.217,8.472,BUFx16f_ASAP7_75t_L,3,0,clock_tree010_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_sequencer.tile_clk,first net below a root,,M3,1.35,251.928,203.076,251.946,204.444,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_sequencer.tile_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M4,2.304,243.357,201.84,245.685,201.864,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_3_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.141
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M3,1.731,251.352,200.067,251.37,201.816,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_5_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.316
dvu,clock_south_normal_register_2_delay0_4_clock,delay chain link,,M4,1.149,226.8,7.44,227.973,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_5/A,BUFx4_ASAP7_75t_L,0.429
dvu,clock_south_normal_register_2_delay0_5_clock,delay chain link,,M4,3.708,222.549,7.968,226.281,7.992,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_2_delay0_5_clock,delay chain link,,M4,1.836,226.257,7.872,228.117,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_5/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay2_1_clock,delay chain link,,M4,2.976,223.248,8.256,226.248,8.28,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay1_1/A,BUFx4_ASAP7_75t_L,1.019
dvu,clock_south_normal_gate_2_delay1_1_clock,delay chain link,,M4,5.112,222.477,8.208,227.613,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_2_clock,delay chain link,,M4,4.725,222.864,7.92,227.613,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.476,238.932,11.826,240.426,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.008,240.408,11.826,241.434,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.centre_cfg_clk,first net below a root,,M4,2.193,234.288,11.952,236.505,11.976,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_u_spine.centre_cfg_clk/Y,BUFx16f_ASAP7_75t_L,0.099
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M2,2.727,320.364,7.776,323.109,7.794,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,0.099
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M4,2.268,318.093,7.728,320.385,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,2.823
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.104,318.096,7.536,319.224,7.56,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_register_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.039
dvu,clock_north_hub_3_clock,"H-tree, tap or feed",yes,M4,4.215,298.617,201.216,302.856,201.24,BUFx16f_ASAP7_75t_L,3,0,clock_north_normal_gate_3_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M3,1.659,360.216,195.624,360.234,197.301,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M5,2.228,342.288,193.104,342.312,195.356,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M5,1.9,340.8,195.332,340.824,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.558
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.152,360.792,197.316,361.962,197.334,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.497,360.336,197.28,361.857,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.021
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,2.736,342.048,196.08,344.808,196.104,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.087
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.024,296.016,193.924,296.04,194.972,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.468
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,2.427,295.632,194.979,295.65,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.03
dvu,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.116,311.184,194.886,312.318,194.904,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.782,327.06,192.96,327.078,194.76,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M3,1.008,344.844,197.748,344.862,198.774,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.676,334.032,197.572,334.056,199.272,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.169
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,2.295,331.737,197.184,334.056,197.208,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.381
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.119,343.761,197.76,344.904,197.784,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.147
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.828,355.584,195.936,355.608,197.788,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.471
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M5,1.052,343.008,196.804,343.032,197.88,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.138
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.728,342.096,194.928,342.12,196.68,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.045
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,359.676,197.046,359.694,198.234,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.285
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M2,1.188,328.32,194.886,329.526,194.904,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.608
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M3,1.206,295.308,196.506,295.326,197.73,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M4,2.592,349.44,197.424,352.056,197.448,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.322
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M5,1.296,344.928,197.088,344.952,198.408,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.313
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,1.152,354.384,196.944,355.56,196.968,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.433
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.156,356.304,196.032,356.328,197.212,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.309
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,2.832,342.576,196.992,345.432,197.016,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.039
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,4.932,331.305,197.424,336.261,197.448,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.068,338.016,196.164,338.04,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.752
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.08,343.152,197.046,343.17,198.144,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.339
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M5,2.448,343.584,195.744,343.608,198.216,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.387
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.689,344.016,197.232,345.729,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.069
dvu,u_sequencer.error_clk,clock gate output,,M2,1.224,292.32,190.296,293.562,190.314,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M3,1.44,295.812,189.756,295.83,191.214,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.162
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M2,1.152,289.944,191.808,291.114,191.826,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_north_normal_register_3_clock,first net below a root,,M5,1.188,295.824,189.792,295.848,191.004,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0_0_clock_north_normal_register_3_clock/A,BUFx12f_ASAP7_75t_L,0.344
dvu,clknet_2_3_0_clock_north_normal_register_3_clock,tree level net,,M2,1.08,348.984,191.106,350.082,191.124,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_34_clock_north_normal_register_3_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay2_1_clock,delay chain link,,M4,4.716,318.489,7.44,323.229,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay0_5_clock,delay chain link,,M4,2.736,326.049,7.968,328.809,7.992,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_5/Y,BUFx4_ASAP7_75t_L,0.063
dvu,clock_south_normal_register_3_delay0_5_clock,delay chain link,,M4,2.844,323.205,7.872,326.073,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_port_register_3_delay0_2_clock,delay chain link,,M4,2.181,326.064,8.256,328.269,8.28,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_port_register_3_delay0_2_clock,delay chain link,,M2,4.428,318.492,8.478,322.938,8.496,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_2/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_port_register_3_delay0_2_clock,delay chain link,,M4,1.035,322.917,8.4,323.976,8.424,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_3/A,BUFx4_ASAP7_75t_L,4.255
dvu,clock_south_port_register_3_delay0_4_clock,delay chain link,,M4,1.296,322.224,8.448,323.544,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_4/Y,BUFx4_ASAP7_75t_L,3.7
dvu,clock_south_port_register_3_clock,"H-tree, tap or feed",,M2,4.968,318.564,8.406,323.55,8.424,BUFx16f_ASAP7_75t_L,1,0,clock_south_port_register_3/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[3\].lane_cfg_clk,first net below a root,,M2,2.268,343.188,11.826,345.474,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[3\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.056,398.4,8.016,399.48,8.04,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,23.729
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.008,518.064,8.496,519.096,8.52,BUFx16f_ASAP7_75t_L,2,0,clock_tree11/A,BUFx16f_ASAP7_75t_L,55.752
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,2.544,525.648,8.16,528.216,8.184,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/A,BUFx16f_ASAP7_75t_L,46.632
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.344,521.664,8.208,523.032,8.232,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/A,BUFx16f_ASAP7_75t_L,51.816
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.104,383.616,8.064,384.744,8.088,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,8.968
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M2,60.469,474.311,7.974,534.798,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/A,BUFx16f_ASAP7_75t_L,0.099
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M2,40.267,534.78,7.866,575.065,7.884,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/Y,BUFx16f_ASAP7_75t_L,0.075
dvu,clock_tree100_clock,"H-tree, tap or feed",yes,M3,1.281,424.008,6.93,424.026,8.229,BUFx16f_ASAP7_75t_L,2,0,clock_tree100_top/A,BUFx16f_ASAP7_75t_L,0.102
dvu,clock_tree100_clock,"H-tree, tap or feed",yes,M5,3.216,423.888,8.208,423.912,11.448,BUFx16f_ASAP7_75t_L,2,0,u_lane4_clock_delay1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M4,1.293,431.712,8.4,433.029,8.424,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_gate_4_delay1_1/A,BUFx4_ASAP7_75t_L,0.3
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M4,1.311,424.977,7.104,426.312,7.128,BUFx16f_ASAP7_75t_L,4,0,clock_tree100_top/Y,BUFx16f_ASAP7_75t_L,0.111
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M5,1.052,427.488,7.108,427.512,8.184,BUFx16f_ASAP7_75t_L,4,0,clock_south_port_gate_4_delay2_1/A,BUFx4_ASAP7_75t_L,0.024
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M2,1.332,423.648,7.128,424.998,7.146,BUFx16f_ASAP7_75t_L,4,0,clock_tree100_top/Y,BUFx16f_ASAP7_75t_L,0.135
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M3,1.188,403.2,200.682,403.218,201.888,BUFx16f_ASAP7_75t_L,4,0,clock_north_normal_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M2,1.411,403.524,201.294,404.953,201.312,BUFx16f_ASAP7_75t_L,4,0,clock_north_port_register_4_delay2_1/A,BUFx4_ASAP7_75t_L,0.119
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,1.191,399.273,201.984,400.488,202.008,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,0.051
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,1.587,403.485,202.08,405.096,202.104,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,4.176
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M4,1.224,405.897,194.928,407.145,194.952,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.015
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,1.488,391.68,193.2,391.704,194.712,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.056,414.72,194.544,415.8,194.568,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,3.39
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M3,1.17,405.252,194.346,405.27,195.534,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.246
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.988,417.984,192.192,418.008,194.204,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.024
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,1.278,420.084,192.618,420.102,193.914,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.468
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M5,1.18,405.936,192.644,405.96,193.848,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.285
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M3,1.44,390.924,193.536,390.942,194.994,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.144
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M4,2.061,417.552,193.632,419.637,193.656,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M3,1.611,419.292,193.635,419.31,195.264,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.18
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.188,406.368,193.77,407.574,193.788,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,1.512,421.488,193.194,421.506,194.724,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.392,390.576,193.008,390.6,194.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.entry_clk,first net below a root,,M5,1.66,430.896,200.132,430.92,201.816,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_merge.entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M2,1.242,385.848,205.956,387.108,205.974,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_2_1__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,1.422,406.008,205.542,406.026,206.982,BUFx16f_ASAP7_75t_L,15,0,u_output_fifo.gen_entry\[11\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.067
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.248,432.864,206.928,432.888,208.2,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.264
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.62,425.52,204.912,425.544,206.556,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.016
dvu,clknet_0_u_output_fifo.gen_entry\[11\].entry_clk,first net below a root,,M4,1.095,380.841,204.864,381.96,204.888,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_output_fifo.gen_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[12\].entry_clk,first net below a root,,M3,1.17,428.256,207.036,428.274,208.224,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[12\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[13\].entry_clk,clock gate output,,M2,1.476,408.384,206.226,409.878,206.244,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[13\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[14\].entry_clk,clock gate output,,M5,1.2,406.08,205.728,406.104,206.952,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[14\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.023
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.104,381.072,205.152,381.096,206.28,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.296,423.744,206.352,423.768,207.672,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.38,409.104,205.152,409.128,206.556,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[15\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[1\].entry_clk,first net below a root,,M4,1.359,409.713,206.976,411.096,207.0,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[3\].entry_clk,clock gate output,,M3,1.35,407.808,206.226,407.826,207.594,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.213
dvu,clknet_0_u_output_fifo.gen_entry\[3\].entry_clk,first net below a root,,M3,1.17,390.42,203.256,390.438,204.444,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.27
dvu,clknet_0_u_output_fifo.gen_entry\[4\].entry_clk,first net below a root,,M5,1.06,408.096,205.152,408.12,206.236,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.249
dvu,clknet_0_u_output_fifo.gen_entry\[4\].entry_clk,first net below a root,,M3,1.71,428.4,206.766,428.418,208.494,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[4\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[5\].entry_clk,clock gate output,,M4,1.404,407.337,204.048,408.765,204.072,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M4,3.132,420.477,205.2,423.633,205.224,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[6\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.01
dvu,u_output_fifo.gen_entry\[7\].entry_clk,clock gate output,,M3,2.52,409.896,205.416,409.914,207.954,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[7\].entry_clk,first net below a root,,M5,1.216,418.944,205.572,418.968,206.812,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[7\].entry_clk/A,BUFx12f_ASAP7_75t_L,1.959
dvu,clknet_2_2__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,1.107,472.5,196.704,472.518,197.829,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_2_2__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.044,473.325,196.704,474.393,196.728,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M4,1.044,469.041,197.184,470.109,197.208,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.381
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,1.056,463.536,196.992,464.616,197.016,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,5.194
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.132,483.648,196.676,483.672,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.022
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,1.92,480.0,195.984,480.024,197.928,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.27
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.656,473.292,197.046,474.966,197.064,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.152,461.52,197.088,461.544,198.264,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.056,461.568,196.848,461.592,197.928,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.132
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.152,484.608,196.656,484.632,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.121
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.551,473.649,197.712,475.224,197.736,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.099
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M3,1.17,460.584,197.046,460.602,198.234,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.033
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.749,457.68,197.808,459.453,197.832,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M2,1.044,457.056,195.966,458.118,195.984,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.062
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,457.884,196.506,457.902,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M3,1.71,458.172,195.966,458.19,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,1.516,458.928,195.716,458.952,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.411
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M3,2.052,458.244,195.426,458.262,197.496,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.318
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.008,457.272,196.236,457.29,197.262,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.071
dvu,clock_north_normal_register_4_delay0_1_clock,delay chain link,,M4,1.251,393.837,201.216,395.112,201.24,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_4_delay0_2/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_normal_register_4_delay0_1_clock,delay chain link,,M4,3.12,399.12,201.216,402.264,201.24,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_4_delay0_1/Y,BUFx4_ASAP7_75t_L,1.639
dvu,clknet_1_0__leaf_clock_north_normal_register_4_clock,leaf level net,,M4,1.479,375.801,191.808,377.304,191.832,BUFx16f_ASAP7_75t_L,9,0,clkbuf_leaf_19_clock_north_normal_register_4_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,1.104,406.272,201.936,407.4,201.96,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_north_port_register_4_clock/A,BUFx16f_ASAP7_75t_L,6.042
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,3.207,399.993,201.696,403.224,201.72,BUFx16f_ASAP7_75t_L,1,0,clock_north_port_register_4/Y,BUFx16f_ASAP7_75t_L,0.033
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,1.344,409.92,201.696,411.288,201.72,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_north_port_register_4_clock/A,BUFx16f_ASAP7_75t_L,2.154
dvu,clock_north_port_gate_4_delay0_1_clock,delay chain link,,M4,1.728,397.008,200.112,398.76,200.136,BUFx4_ASAP7_75t_L,1,0,clock_north_port_gate_4_delay0_2/A,BUFx4_ASAP7_75t_L,3.649
dvu,clock_north_port_gate_4_clock,"H-tree, tap or feed",yes,M5,2.352,398.256,203.76,398.28,206.136,BUFx16f_ASAP7_75t_L,1,0,u_output_fifo.u_output_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,1.593
dvu,clock_north_port_gate_4_clock,"H-tree, tap or feed",yes,M3,1.011,398.988,206.115,399.006,207.144,BUFx16f_ASAP7_75t_L,1,0,u_output_fifo.u_output_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.56
dvu,clknet_0_u_output_fifo.output_clk,first net below a root,,M2,1.89,397.458,209.934,399.366,209.952,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.output_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_4_delay1_1_clock,delay chain link,,M4,2.943,428.433,8.448,431.4,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.175
dvu,clock_south_normal_gate_4_delay0_1_clock,delay chain link,,M4,4.176,424.257,8.016,428.457,8.04,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_4_delay0_1/Y,BUFx4_ASAP7_75t_L,0.087
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M4,1.419,435.381,7.872,436.824,7.896,BUFx12f_ASAP7_75t_L,14,0,clkbuf_leaf_17_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M4,1.161,431.376,11.664,432.561,11.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_spine.gen_lane\[4\].lane_beat_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M2,1.26,435.312,11.646,436.59,11.664,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_spine.gen_lane\[4\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_spine.gen_lane\[4\].u_cfg_gate.u_icg_clock_delay1_1_clock,delay chain link,,M4,1.251,441.357,11.232,442.632,11.256,BUFx4_ASAP7_75t_L,1,0,u_spine.gen_lane\[4\].u_cfg_gate.u_icg_clock_delay1_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_cfg_clk,first net below a root,,M2,1.512,439.956,11.646,441.486,11.664,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[4\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_port_gate_4_delay2_1_clock,delay chain link,,M4,3.261,424.416,8.208,427.701,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_port_gate_4_delay2_1/Y,BUFx4_ASAP7_75t_L,0.063
dvu,clock_south_port_gate_4_delay1_1_clock,delay chain link,,M4,2.304,425.625,8.448,427.953,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_port_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.141
dvu,clock_south_port_gate_4_delay1_1_clock,delay chain link,,M4,1.545,424.08,8.64,425.649,8.664,BUFx4_ASAP7_75t_L,1,0,clock_south_port_gate_4_delay1_1/Y,BUFx4_ASAP7_75t_L,1.021
dvu,clknet_0_clock_south_port_gate_4_clock,first net below a root,,M3,1.08,301.464,12.636,301.482,13.734,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_port_gate_4_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_skid_buffer.head_clk,first net below a root,,M4,2.535,369.321,7.392,371.88,7.416,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_u_skid_buffer.head_clk/Y,BUFx16f_ASAP7_75t_L,0.129
dvu,clknet_1_1__leaf_u_skid_buffer.head_clk,leaf level net,,M3,2.124,422.1,6.282,422.118,8.424,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_10_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_u_skid_buffer.spare_clk,leaf level net,,M3,1.242,361.404,7.506,361.422,8.766,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_1_u_skid_buffer.spare_clk/A,BUFx8_ASAP7_75t_L,0.288
dvu,u_lane4_clock_delay0_clock,delay chain link,,M4,1.671,419.145,11.472,420.84,11.496,BUFx4_ASAP7_75t_L,1,0,u_lane4_clock_delay0/Y,BUFx4_ASAP7_75t_L,0.141
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,2.064,489.648,7.92,491.736,7.944,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/Y,BUFx16f_ASAP7_75t_L,14.304
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,2.517,521.568,8.016,524.109,8.04,BUFx16f_ASAP7_75t_L,2,0,clock_tree101_top/A,BUFx16f_ASAP7_75t_L,0.087
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,3.933,519.504,8.544,523.461,8.568,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_register_5_delay2_1/A,BUFx4_ASAP7_75t_L,0.135
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.044,521.169,197.472,522.237,197.496,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.089,521.064,195.075,521.082,196.182,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.152,521.064,196.164,521.082,197.334,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M3,2.016,523.764,196.47,523.782,198.504,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.468,536.304,196.484,536.328,197.976,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.781
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.436,510.768,196.228,510.792,197.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.131,523.221,197.28,524.376,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.033
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.044,510.048,196.362,510.066,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.329,534.096,195.987,534.114,197.334,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.233,525.636,194.931,525.654,196.182,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,1.196,535.152,197.188,535.176,198.408,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.284
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,2.164,517.008,194.64,517.032,196.828,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M4,2.097,523.536,196.896,525.657,196.92,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.093
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.98,526.536,196.776,526.554,198.774,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.296,518.88,196.368,520.2,196.392,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.294
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.344,532.032,196.896,533.4,196.92,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,2.902
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M2,1.116,527.724,196.776,528.858,196.794,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_2_0_0_clock_north_normal_register_5_clock,tree level net,,M3,1.08,486.252,192.186,486.27,193.284,BUFx12f_ASAP7_75t_L,4,0,clkbuf_4_2__f_clock_north_normal_register_5_clock/A,BUFx16f_ASAP7_75t_L,0.126
dvu,clknet_2_3_0_clock_north_normal_register_5_clock,tree level net,,M4,2.655,535.857,194.928,538.536,194.952,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3_0_clock_north_normal_register_5_clock/Y,BUFx12f_ASAP7_75t_L,4.072
dvu,clock_south_normal_register_5_delay2_1_clock,delay chain link,,M4,1.029,523.488,8.736,524.541,8.76,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_5_delay0_1_clock,delay chain link,,M4,1.857,527.808,8.448,529.689,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay0_1/Y,BUFx4_ASAP7_75t_L,0.033
dvu,clock_south_normal_register_5_delay0_3_clock,delay chain link,,M4,1.881,527.856,8.016,529.761,8.04,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay0_3/Y,BUFx4_ASAP7_75t_L,0.087
dvu,clock_south_normal_gate_5_delay0_2_clock,delay chain link,,M4,1.617,527.904,7.632,529.545,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_3/A,BUFx4_ASAP7_75t_L,0.135
dvu,clock_south_normal_gate_5_delay0_3_clock,delay chain link,,M4,2.151,519.513,7.728,521.688,7.752,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_4/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_5_delay0_3_clock,delay chain link,,M4,1.857,527.808,7.68,529.689,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_3/Y,BUFx4_ASAP7_75t_L,0.147
dvu,clock_tree110_clock,"H-tree, tap or feed",yes,M4,2.025,674.016,8.304,676.065,8.328,BUFx16f_ASAP7_75t_L,2,0,clock_tree110/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,1.152,620.169,7.632,621.345,7.656,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_register_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.135
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,4.608,621.321,7.92,625.953,7.944,BUFx16f_ASAP7_75t_L,3,0,clock_tree110_top/Y,BUFx16f_ASAP7_75t_L,0.453
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,3.636,626.397,7.728,630.057,7.752,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.199
dvu,clock_south_normal_register_6_delay2_1_clock,delay chain link,,M4,4.716,620.457,7.44,625.197,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay2_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_6_delay0_5_clock,delay chain link,,M4,5.544,625.173,7.872,630.741,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_6_clock,first net below a root,,M2,1.152,637.812,11.484,638.982,11.502,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_6_clock/Y,BUFx16f_ASAP7_75t_L,0.135
dvu,clknet_0_u_spine.gen_lane\[6\].lane_beat_clk,first net below a root,,M4,2.592,636.153,11.664,638.769,11.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_spine.gen_lane\[6\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_7_delay0_1_clock,delay chain link,,M4,2.451,720.861,7.488,723.336,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_7_delay0_2/A,BUFx4_ASAP7_75t_L,0.381
dvu,clock_south_normal_register_7_delay0_6_clock,delay chain link,,M4,1.536,723.216,7.872,724.776,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_7/A,BUFx16f_ASAP7_75t_L,1.056
dvu,clock_south_normal_register_7_clock,"H-tree, tap or feed",,M4,1.389,724.8,7.728,726.213,7.752,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_register_7/Y,BUFx16f_ASAP7_75t_L,0.105
dvu,clknet_0_clock_south_normal_register_7_clock,first net below a root,,M3,1.167,705.096,14.259,705.114,15.444,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_7_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,2.484,708.66,11.484,711.162,11.502,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,1.332,711.144,11.556,712.494,11.574,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
