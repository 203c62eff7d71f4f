# scripts/trunk_pieces.py --level dvu build/dvu/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,4.512,242.448,204.576,246.984,204.6,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater2/A,BUFx16f_ASAP7_75t_L,29.244
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,151.632,205.008,155.592,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,10.91
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,167.616,205.008,171.576,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,26.872
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.84,175.68,205.008,179.544,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,34.932
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,183.552,205.008,187.512,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,42.802
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.936,199.536,205.008,203.496,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,58.783
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.888,187.584,205.056,191.496,205.08,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,46.834
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.888,203.568,205.056,207.48,205.08,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater1/Y,BUFx16f_ASAP7_75t_L,62.815
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M3,1.314,413.244,204.03,413.262,205.362,BUFx16f_ASAP7_75t_L,3,0,ring_tree0/A,BUFx16f_ASAP7_75t_L,0.03
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M4,1.26,411.981,205.104,413.265,205.128,BUFx16f_ASAP7_75t_L,3,0,ring_tree1/A,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree0_clock,"H-tree, tap or feed",yes,M4,1.296,214.128,204.72,215.448,204.744,BUFx16f_ASAP7_75t_L,2,0,ring_tree01/A,BUFx16f_ASAP7_75t_L,2.226
dvu,ring_tree0_clock,"H-tree, tap or feed",yes,M4,2.208,371.856,204.336,374.088,204.36,BUFx16f_ASAP7_75t_L,2,0,ring_tree0/Y,BUFx16f_ASAP7_75t_L,39.377
dvu,ring_tree01_clock,"H-tree, tap or feed",yes,M4,1.008,278.736,204.72,279.768,204.744,BUFx16f_ASAP7_75t_L,2,0,ring_tree011/A,BUFx16f_ASAP7_75t_L,32.748
dvu,ring_tree01_clock,"H-tree, tap or feed",yes,M4,1.569,310.944,204.72,312.537,204.744,BUFx16f_ASAP7_75t_L,2,0,ring_tree011/A,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree01_clock,"H-tree, tap or feed",yes,M4,1.536,298.128,204.72,299.688,204.744,BUFx16f_ASAP7_75t_L,2,0,ring_tree011/A,BUFx16f_ASAP7_75t_L,12.828
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,3.141,263.04,204.864,266.205,204.888,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,7.606
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,3.996,266.181,205.056,270.201,205.08,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,8.819
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,3.996,270.177,204.768,274.197,204.792,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,11.115
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,7.992,274.173,204.864,282.189,204.888,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,14.389
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,7.884,290.229,204.864,298.137,204.888,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,14.671
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,4.839,306.537,204.864,311.4,204.888,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,1.41
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,2.268,282.165,205.056,284.457,205.08,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,21.678
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,5.796,284.433,204.768,290.253,204.792,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,22.556
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,2.268,298.113,205.056,300.405,205.08,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,12.403
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M4,6.156,300.381,204.768,306.561,204.792,BUFx16f_ASAP7_75t_L,1,0,ring_tree010/Y,BUFx16f_ASAP7_75t_L,6.249
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M5,1.024,361.008,197.316,361.032,198.364,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,1.812
dvu,ring_tree1_clock,"H-tree, tap or feed",yes,M4,1.773,418.704,204.336,420.501,204.36,BUFx16f_ASAP7_75t_L,2,0,ring_tree1/Y,BUFx16f_ASAP7_75t_L,5.6
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M2,1.656,418.68,204.84,420.354,204.858,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.605
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,2.736,415.509,205.2,418.269,205.224,BUFx16f_ASAP7_75t_L,2,0,ring_tree_top/Y,BUFx16f_ASAP7_75t_L,0.027
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,52.419,172.221,8.496,224.664,8.52,BUFx16f_ASAP7_75t_L,2,0,clock_tree00/A,BUFx16f_ASAP7_75t_L,0.153
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,90.531,227.805,8.208,318.36,8.232,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,55.468
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,2.073,371.856,8.352,373.953,8.376,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,0.021
dvu,clock_tree001_clock,"H-tree, tap or feed",yes,M4,2.373,119.52,8.448,121.917,8.472,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_1_delay2_1_clock,delay chain link,,M4,4.716,117.177,7.632,121.917,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_1_delay0_3_clock,delay chain link,,M4,2.163,116.493,7.776,118.68,7.8,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay0_4/A,BUFx4_ASAP7_75t_L,0.093
dvu,clock_south_normal_register_1_delay0_5_clock,delay chain link,,M4,4.395,121.893,7.872,126.312,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_1_delay0_1_clock,delay chain link,,M4,1.188,117.393,7.872,118.605,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_2/A,BUFx4_ASAP7_75t_L,0.551
dvu,clock_south_normal_gate_1_delay0_1_clock,delay chain link,,M4,4.059,118.581,7.68,122.664,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_2/A,BUFx4_ASAP7_75t_L,1.732
dvu,clock_south_normal_gate_1_delay0_3_clock,delay chain link,,M4,4.536,122.577,7.632,127.137,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_3/Y,BUFx4_ASAP7_75t_L,0.027
dvu,clknet_1_0__leaf_clock_south_normal_gate_1_clock,leaf level net,,M4,1.329,120.672,11.472,122.025,11.496,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_normal_gate_1_clock/Y,BUFx16f_ASAP7_75t_L,0.069
dvu,clknet_1_0__leaf_clock_south_normal_gate_1_clock,leaf level net,,M4,1.167,76.929,11.424,78.12,11.448,BUFx16f_ASAP7_75t_L,2,0,u_spine.gen_lane\[0\].u_cfg_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.008
dvu,clknet_1_0__leaf_clock_south_normal_gate_1_clock,leaf level net,,M4,1.44,82.08,11.184,83.544,11.208,BUFx16f_ASAP7_75t_L,2,0,u_spine.gen_lane\[0\].u_beat_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M2,99.28,173.467,8.046,272.765,8.064,BUFx16f_ASAP7_75t_L,2,0,clock_tree01/Y,BUFx16f_ASAP7_75t_L,0.091
dvu,clock_tree010_clock,"H-tree, tap or feed",yes,M4,37.665,235.536,8.448,273.225,8.472,BUFx16f_ASAP7_75t_L,2,0,clock_tree010/Y,BUFx16f_ASAP7_75t_L,0.105
dvu,clock_tree010_clock,"H-tree, tap or feed",yes,M4,7.137,222.576,8.448,229.737,8.472,BUFx16f_ASAP7_75t_L,2,0,clock_tree010_top/A,BUFx16f_ASAP7_75t_L,0.006
dvu,clock_tree010_clock,"H-tree, tap or feed",yes,M4,5.823,229.713,8.544,235.56,8.568,BUFx16f_ASAP7_75t_L,2,0,clock_tree010_top/A,BUFx16f_ASAP7_75t_L,7.119
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,1.065,222.24,8.256,223.329,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree010_top/Y,BUFx16f_ASAP7_75t_L,0.117
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,3.888,223.305,8.256,227.217,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_2_delay2_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,1.2,217.2,7.92,218.424,7.944,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_register_2_delay2_1/A,BUFx4_ASAP7_75t_L,0.153
dvu,u_output_fifo.record_clk,clock gate output,,M4,1.08,270.249,201.792,271.353,201.816,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.record_clk/A,BUFx16f_ASAP7_75t_L,0.171
dvu,clknet_1_1__leaf_clock_north_normal_register_2_clock,leaf level net,,M3,1.71,265.932,196.776,265.95,198.504,BUFx16f_ASAP7_75t_L,14,0,clkbuf_leaf_15_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_2_delay1_1_clock,delay chain link,,M4,2.175,222.801,7.632,225.0,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay1_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_2_delay0_1_clock,delay chain link,,M4,1.185,218.304,7.68,219.513,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_2/A,BUFx4_ASAP7_75t_L,0.761
dvu,clock_south_normal_register_2_delay0_1_clock,delay chain link,,M4,3.567,219.489,7.824,223.08,7.848,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_2/A,BUFx4_ASAP7_75t_L,1.907
dvu,clock_south_normal_register_2_delay0_1_clock,delay chain link,,M4,3.057,224.64,7.728,227.721,7.752,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_1/Y,BUFx4_ASAP7_75t_L,0.033
dvu,clock_south_normal_register_2_delay0_3_clock,delay chain link,,M4,3.123,219.165,7.488,222.312,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_4/A,BUFx4_ASAP7_75t_L,1.581
dvu,clock_south_normal_register_2_delay0_3_clock,delay chain link,,M4,1.62,217.545,7.632,219.189,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_4/A,BUFx4_ASAP7_75t_L,0.135
dvu,clock_south_normal_register_2_delay0_3_clock,delay chain link,,M4,2.697,224.64,7.488,227.361,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_3/Y,BUFx4_ASAP7_75t_L,0.345
dvu,clock_south_normal_register_2_delay0_5_clock,delay chain link,,M4,5.544,222.549,7.92,228.117,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay2_1_clock,delay chain link,,M4,5.148,222.189,8.208,227.361,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay1_1_clock,delay chain link,,M4,5.112,222.477,8.16,227.613,8.184,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_2_clock,delay chain link,,M4,2.736,222.336,7.68,225.096,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/A,BUFx4_ASAP7_75t_L,2.485
dvu,clock_south_normal_gate_2_delay0_3_clock,delay chain link,,M4,3.393,224.304,7.968,227.721,7.992,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/Y,BUFx4_ASAP7_75t_L,0.063
dvu,clknet_0_u_spine.centre_cfg_clk,first net below a root,,M4,1.248,218.304,11.76,219.576,11.784,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.centre_cfg_clk/A,BUFx16f_ASAP7_75t_L,4.512
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M4,4.053,318.0,7.632,322.077,7.656,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,1.131
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,4.749,318.096,7.44,322.869,7.464,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_gate_3_delay3_1/A,BUFx4_ASAP7_75t_L,0.159
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M3,1.047,343.404,198.051,343.422,199.116,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M3,1.314,316.44,194.04,316.458,195.372,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,1.143,339.369,196.704,340.536,196.728,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.197
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.632,348.48,196.944,350.136,196.968,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,7.766
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.364,340.656,195.696,340.68,197.084,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.126
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,1.35,295.956,194.886,295.974,196.254,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.008,311.4,195.516,312.426,195.534,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,2.253,326.772,192.582,326.79,194.853,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M4,1.296,344.805,197.232,346.125,197.256,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,1.152,348.288,196.992,349.464,197.016,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/Y,BUFx16f_ASAP7_75t_L,2.49
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,2.925,349.44,197.184,352.389,197.208,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.195
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.044,344.448,197.406,345.51,197.424,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.196,332.88,196.612,332.904,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.419
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.461,343.92,197.472,345.405,197.496,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.057
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.317,355.584,197.328,356.925,197.352,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M3,1.947,360.108,195.624,360.126,197.589,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M3,1.659,340.308,194.616,340.326,196.293,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.108
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M2,1.62,338.76,197.784,340.398,197.802,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.135
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M3,1.71,360.936,195.696,360.954,197.424,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.048
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M3,1.782,328.608,193.77,328.626,195.57,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M4,1.275,291.237,195.504,292.536,195.528,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.052
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M5,1.872,334.512,195.936,334.536,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.421
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M4,3.207,331.305,195.936,334.536,195.96,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.213
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk,first net below a root,,M4,2.691,344.301,197.04,347.016,197.064,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[0\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.237
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.024,334.464,196.356,334.488,197.404,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.124,354.624,197.472,354.648,198.62,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M4,1.104,348.672,196.32,349.8,196.344,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,1.078
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M3,1.98,297.504,189.216,297.522,191.214,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_2_0_0_clock_north_normal_register_3_clock,tree level net,,M3,1.548,296.964,187.488,296.982,189.054,BUFx12f_ASAP7_75t_L,10,0,clkbuf_2_0_0_clock_north_normal_register_3_clock/Y,BUFx12f_ASAP7_75t_L,0.252
dvu,clknet_2_1_0_clock_north_normal_register_3_clock,tree level net,,M4,1.344,311.328,191.232,312.696,191.256,BUFx12f_ASAP7_75t_L,15,0,clkbuf_leaf_20_clock_north_normal_register_3_clock/A,BUFx8_ASAP7_75t_L,3.975
dvu,clknet_2_3_0_clock_north_normal_register_3_clock,tree level net,,M5,1.54,361.104,200.832,361.128,202.396,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_28_clock_north_normal_register_3_clock/A,BUFx8_ASAP7_75t_L,0.005
dvu,clock_south_port_register_3_delay0_1_clock,delay chain link,,M4,1.776,322.128,8.448,323.928,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay0_2/A,BUFx4_ASAP7_75t_L,3.887
dvu,clock_south_normal_register_3_delay0_2_clock,delay chain link,,M4,1.785,326.064,7.776,327.873,7.8,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_3/A,BUFx4_ASAP7_75t_L,0.093
dvu,clock_south_normal_register_3_delay0_2_clock,delay chain link,,M4,1.056,322.896,7.488,323.976,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_3/A,BUFx4_ASAP7_75t_L,3.895
dvu,clock_south_normal_gate_3_delay3_1_clock,delay chain link,,M4,4.716,323.133,7.632,327.873,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_3_delay2_1_clock,delay chain link,,M4,5.184,322.845,7.92,328.053,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_3_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_3_delay1_1_clock,delay chain link,,M4,4.788,323.133,7.872,327.945,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_3_delay1_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_3_delay0_3_clock,delay chain link,,M4,1.929,326.064,8.4,328.017,8.424,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_3_delay0_3/Y,BUFx4_ASAP7_75t_L,0.057
dvu,clock_south_normal_gate_3_clock,"H-tree, tap or feed",,M4,1.731,324.285,8.496,326.04,8.52,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_gate_3/Y,BUFx16f_ASAP7_75t_L,0.153
dvu,u_sequencer.position_clk,clock gate output,,M2,1.368,275.148,11.286,276.534,11.304,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_sequencer.position_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[3\].lane_cfg_clk,first net below a root,,M2,2.268,343.188,11.826,345.474,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[3\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,3.312,522.48,7.68,525.816,7.704,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/A,BUFx16f_ASAP7_75t_L,49.032
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M4,2.88,519.792,7.872,522.696,7.896,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/A,BUFx16f_ASAP7_75t_L,45.558
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M4,4.887,525.561,7.92,530.472,7.944,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/Y,BUFx16f_ASAP7_75t_L,44.668
dvu,clock_tree100_clock,"H-tree, tap or feed",yes,M4,3.573,423.888,8.16,427.485,8.184,BUFx16f_ASAP7_75t_L,2,0,clock_tree100_top/A,BUFx16f_ASAP7_75t_L,0.897
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M4,1.623,424.617,8.208,426.264,8.232,BUFx16f_ASAP7_75t_L,4,0,clock_south_port_gate_4_delay1_1/A,BUFx4_ASAP7_75t_L,0.732
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M4,1.152,403.089,201.792,404.265,201.816,BUFx16f_ASAP7_75t_L,4,0,clock_north_normal_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_2_0__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.656,405.249,193.776,406.929,193.8,BUFx16f_ASAP7_75t_L,10,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.228
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M3,1.17,405.324,192.996,405.342,194.184,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[0\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.233
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M2,1.62,405.936,193.77,407.574,193.788,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.008,390.96,193.68,390.984,194.712,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.212,405.648,193.476,405.672,194.712,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M2,1.368,407.088,194.886,408.474,194.904,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M3,1.17,406.98,193.536,406.998,194.724,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.035
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M2,1.08,405.9,194.706,406.998,194.724,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,2.016,391.488,193.2,391.512,195.24,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.006
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.71,390.42,193.536,390.438,195.264,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.048
dvu,clknet_0_u_output_fifo.gen_entry\[8\].entry_clk,first net below a root,,M5,1.052,391.488,204.676,391.512,205.752,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[8\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.076
dvu,clknet_2_1__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.728,406.797,204.048,408.549,204.072,BUFx16f_ASAP7_75t_L,15,0,u_output_fifo.gen_entry\[13\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.044
dvu,clknet_2_1__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,2.16,408.78,204.051,408.798,206.229,BUFx16f_ASAP7_75t_L,15,0,u_output_fifo.gen_entry\[13\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.123
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.388,431.04,206.788,431.064,208.2,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.036
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,2.265,392.976,205.344,395.265,205.368,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.448
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.028,424.608,205.44,424.632,206.492,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.132
dvu,u_output_fifo.gen_entry\[10\].entry_clk,clock gate output,,M3,2.52,409.86,203.796,409.878,206.334,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[10\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[11\].entry_clk,first net below a root,,M2,1.08,420.84,207.468,421.938,207.486,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[12\].entry_clk,clock gate output,,M3,1.206,409.212,204.03,409.23,205.254,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[12\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.48
dvu,clknet_0_u_output_fifo.gen_entry\[12\].entry_clk,first net below a root,,M3,1.197,381.636,204.579,381.654,205.794,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[12\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[14\].entry_clk,clock gate output,,M3,1.17,408.708,207.306,408.726,208.494,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[14\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,1.248,420.096,206.16,421.368,206.184,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,2.35
dvu,u_output_fifo.gen_entry\[1\].entry_clk,clock gate output,,M5,1.2,409.296,205.728,409.32,206.952,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.015
dvu,u_output_fifo.gen_entry\[1\].entry_clk,clock gate output,,M4,1.497,409.296,206.928,410.817,206.952,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[1\].entry_clk,first net below a root,,M4,1.113,409.248,205.632,410.385,205.656,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.033
dvu,clknet_0_u_output_fifo.gen_entry\[1\].entry_clk,first net below a root,,M4,1.731,421.197,206.016,422.952,206.04,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[1\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.004
dvu,u_output_fifo.gen_entry\[2\].entry_clk,clock gate output,,M4,1.089,410.352,204.432,411.465,204.456,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[2\].entry_clk,clock gate output,,M5,1.056,410.352,204.432,410.376,205.512,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.432
dvu,clknet_0_u_output_fifo.gen_entry\[3\].entry_clk,first net below a root,,M4,2.523,392.613,204.816,395.16,204.84,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[3\].entry_clk,first net below a root,,M3,1.605,393.048,204.819,393.066,206.442,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[5\].entry_clk,first net below a root,,M5,1.284,406.272,205.44,406.296,206.748,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[5\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[5\].entry_clk,first net below a root,,M5,1.676,421.872,206.788,421.896,208.488,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_output_fifo.gen_entry\[5\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.042
dvu,clknet_0_u_output_fifo.gen_entry\[9\].entry_clk,first net below a root,,M3,1.08,380.7,205.506,380.718,206.604,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[9\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_2_2__leaf_clock_north_normal_gate_4_clock,leaf level net,,M3,2.151,460.116,195.084,460.134,197.253,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,1.732,484.08,195.456,484.104,197.212,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.24
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,2.06,458.928,197.188,458.952,199.272,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.068
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.94,485.088,195.696,485.112,197.66,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.204
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.308,483.024,197.7,483.048,199.032,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.042
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,1.863,457.017,198.528,458.904,198.552,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.195
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,2.529,474.576,197.52,477.129,197.544,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.033
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,2.253,480.0,197.52,482.277,197.544,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.123
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.344,485.424,196.464,485.448,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.109
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.968,459.264,196.032,459.288,198.024,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M2,1.728,472.68,197.316,474.426,197.334,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,2.523,458.136,197.043,458.154,199.584,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.102
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.044,457.989,195.12,459.057,195.144,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M5,1.812,457.968,195.12,457.992,196.956,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M4,1.836,458.565,197.664,460.425,197.688,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.056,458.88,197.952,459.96,197.976,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.069
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,2.268,458.316,194.976,458.334,197.262,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.303
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M5,1.776,475.392,195.984,475.416,197.784,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.18
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M3,1.548,459.432,195.156,459.45,196.722,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.233
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.479,457.593,197.28,459.096,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.056,463.344,197.28,464.424,197.304,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,5.604
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,1.071,399.057,202.272,400.152,202.296,BUFx16f_ASAP7_75t_L,1,0,clock_north_port_register_4/Y,BUFx16f_ASAP7_75t_L,0.501
dvu,clock_south_normal_gate_4_delay1_1_clock,delay chain link,,M4,3.537,431.376,8.688,434.937,8.712,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_4_delay1_1/Y,BUFx4_ASAP7_75t_L,0.003
dvu,clock_south_normal_gate_4_delay0_1_clock,delay chain link,,M4,1.785,427.872,8.544,429.681,8.568,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_4_delay0_1/Y,BUFx4_ASAP7_75t_L,0.099
dvu,clock_south_normal_gate_4_delay0_2_clock,delay chain link,,M4,1.263,419.217,8.448,420.504,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_4_delay0_2/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_1_0_0_u_spine.centre_beat_clk,tree level net,,M3,1.17,317.376,9.666,317.394,10.854,BUFx12f_ASAP7_75t_L,10,0,clkbuf_1_0_0_u_spine.centre_beat_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,2.012,408.144,9.412,408.168,11.448,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_12_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,1.584,436.8,6.24,436.824,7.848,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_17_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.101
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,1.908,420.096,7.248,420.12,9.18,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_18_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.072
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,1.488,437.904,9.936,437.928,11.448,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_10_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,1.356,437.904,8.58,437.928,9.96,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_10_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,2.284,387.84,7.172,387.864,9.48,BUFx12f_ASAP7_75t_L,13,0,clkbuf_1_1_0_u_spine.centre_beat_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M5,1.228,427.776,9.86,427.8,11.112,BUFx12f_ASAP7_75t_L,13,0,clkbuf_leaf_8_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M2,2.304,430.38,11.826,432.702,11.844,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_spine.gen_lane\[4\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_port_gate_4_delay1_1_clock,delay chain link,,M4,1.521,428.064,7.488,429.609,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_port_gate_4_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_port_gate_4_delay0_1_clock,delay chain link,,M4,1.335,424.185,7.488,425.544,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_port_gate_4/A,BUFx16f_ASAP7_75t_L,0.075
dvu,clknet_0_clock_south_port_gate_4_clock,first net below a root,,M3,1.17,301.5,13.716,301.518,14.904,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_port_gate_4_clock/Y,BUFx16f_ASAP7_75t_L,0.166
dvu,clknet_0_clock_south_port_gate_4_clock,first net below a root,,M3,1.35,301.5,12.366,301.518,13.734,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_port_gate_4_clock/Y,BUFx16f_ASAP7_75t_L,0.166
dvu,clknet_1_0__leaf_clock_south_port_gate_4_clock,leaf level net,,M4,3.888,339.216,7.68,343.128,7.704,BUFx16f_ASAP7_75t_L,1,0,u_skid_buffer.u_head_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,26.624
dvu,u_skid_buffer.head_clk,clock gate output,,M2,1.152,369.0,7.236,370.17,7.254,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_skid_buffer.head_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_u_skid_buffer.head_clk,leaf level net,,M4,1.104,376.224,8.544,377.352,8.568,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_5_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.099
dvu,clknet_1_1__leaf_u_skid_buffer.head_clk,leaf level net,,M5,1.024,426.432,5.828,426.456,6.876,BUFx16f_ASAP7_75t_L,13,0,clkbuf_leaf_16_u_skid_buffer.head_clk/A,BUFx8_ASAP7_75t_L,0.741
dvu,clock_south_normal_register_4_delay0_4_clock,delay chain link,,M4,1.803,419.109,8.496,420.936,8.52,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_4_delay0_4/Y,BUFx4_ASAP7_75t_L,0.153
dvu,clock_south_normal_register_4_delay0_5_clock,delay chain link,,M4,4.392,423.429,8.448,427.845,8.472,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_4/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_4_clock,"H-tree, tap or feed",,M4,2.88,421.269,8.496,424.173,8.52,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_register_4/Y,BUFx16f_ASAP7_75t_L,0.075
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,2.481,521.568,8.016,524.073,8.04,BUFx16f_ASAP7_75t_L,2,0,clock_tree101_top/A,BUFx16f_ASAP7_75t_L,0.087
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M3,3.132,524.376,8.28,524.394,11.43,BUFx16f_ASAP7_75t_L,2,0,u_lane5_clock_delay1/A,BUFx4_ASAP7_75t_L,0.126
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,4.713,519.696,8.256,524.433,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.045
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,1.479,524.409,8.16,525.912,8.184,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_north_normal_gate_5_clock,first net below a root,,M4,1.224,526.281,196.08,527.529,196.104,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_north_normal_gate_5_clock/Y,BUFx16f_ASAP7_75t_L,0.087
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M2,1.62,522.756,198.126,524.394,198.144,BUFx16f_ASAP7_75t_L,9,0,clkbuf_1_0__f_clock_north_normal_gate_5_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M5,1.44,521.52,196.032,521.544,197.496,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,522.684,196.506,522.702,197.694,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.087
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M4,1.233,521.952,196.32,523.209,196.344,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[3\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M3,1.17,524.988,196.506,525.006,197.694,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.419,522.789,197.232,524.232,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M3,1.584,523.908,194.616,523.926,196.218,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.018
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.065,510.372,196.611,510.39,197.694,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.116,525.561,194.736,526.701,194.76,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M2,1.008,523.836,194.706,524.862,194.724,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M3,1.71,524.484,197.586,524.502,199.314,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M3,1.35,525.528,194.886,525.546,196.254,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.156
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.068,525.936,196.74,525.96,197.832,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[5\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,2.068,514.704,194.928,514.728,197.02,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.074
dvu,clock_north_normal_register_5_delay0_1_clock,delay chain link,,M4,3.573,499.92,201.504,503.517,201.528,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_register_5_delay0_1/Y,BUFx4_ASAP7_75t_L,0.039
dvu,clknet_2_3_0_clock_north_normal_register_5_clock,tree level net,,M3,1.53,530.028,194.706,530.046,196.254,BUFx12f_ASAP7_75t_L,4,0,clkbuf_4_12__f_clock_north_normal_register_5_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_5_delay2_1_clock,delay chain link,,M4,1.029,523.488,8.736,524.541,8.76,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_5_clock,first net below a root,,M4,1.188,536.253,11.04,537.465,11.064,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_normal_register_5_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_5_delay0_1_clock,delay chain link,,M4,2.199,519.513,7.92,521.736,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_2/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_tree110_clock,"H-tree, tap or feed",yes,M4,2.025,674.016,8.304,676.065,8.328,BUFx16f_ASAP7_75t_L,2,0,clock_tree110/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,1.152,620.169,7.632,621.345,7.656,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_register_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.135
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,4.608,621.321,7.92,625.953,7.944,BUFx16f_ASAP7_75t_L,3,0,clock_tree110_top/Y,BUFx16f_ASAP7_75t_L,0.453
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,3.636,626.397,7.728,630.057,7.752,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.199
dvu,clock_south_normal_register_6_delay2_1_clock,delay chain link,,M4,4.716,620.457,7.44,625.197,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay2_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_6_delay0_5_clock,delay chain link,,M4,5.544,625.173,7.872,630.741,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_6_clock,first net below a root,,M4,1.62,637.341,11.232,638.985,11.256,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_normal_register_6_clock/A,BUFx16f_ASAP7_75t_L,0.047
dvu,clknet_0_u_spine.gen_lane\[6\].lane_beat_clk,first net below a root,,M4,2.592,636.153,11.664,638.769,11.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_spine.gen_lane\[6\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree111_top_clock,"H-tree, tap or feed",yes,M4,1.593,725.136,8.064,726.753,8.088,BUFx16f_ASAP7_75t_L,2,0,clock_tree111_top/Y,BUFx16f_ASAP7_75t_L,0.309
dvu,clock_south_normal_gate_7_delay0_3_clock,delay chain link,,M4,1.953,729.024,7.632,731.001,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_7_delay0_3/Y,BUFx4_ASAP7_75t_L,0.201
dvu,u_spine.gen_lane\[7\].lane_beat_clk,clock gate output,,M2,1.188,711.468,11.556,712.674,11.574,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_lane7_clock_delay0_clock,delay chain link,,M4,1.029,724.8,11.664,725.853,11.688,BUFx4_ASAP7_75t_L,1,0,clock_tree111_lane/A,BUFx16f_ASAP7_75t_L,0.0
