# scripts/trunk_pieces.py --level dvu_lane build/dvu_lane/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M2,1.235,64.872,155.97,66.125,155.988,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_7_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.097
dvu_lane,clk,other,yes,M4,1.536,40.896,19.872,42.456,19.896,port,2,0,delaybuf_27_clk/A,BUFx12f_ASAP7_75t_L,17.343
dvu_lane,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77_clock,leaf delay chain link,,M3,1.17,39.312,27.756,39.33,28.944,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321_clock,leaf delay chain link,,M3,1.008,54.972,32.886,54.99,33.912,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clkbuf_4_7__f_u_engine0.product_clk_leaf_delay291_clock,leaf delay chain link,,M2,1.062,62.874,28.116,63.954,28.134,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_7__f_u_engine0.product_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M2,1.091,44.1,19.62,45.209,19.638,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_engine0.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.079
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M4,1.188,45.861,30.144,47.073,30.168,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.433,47.052,30.147,47.07,32.598,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_7__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay317/A,BUFx2_ASAP7_75t_L,0.036
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,3.096,46.8,25.866,46.818,28.98,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,1.185,46.872,28.962,46.89,30.165,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.953
dvu_lane,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay378_clock,leaf delay chain link,,M3,1.386,47.052,27.99,47.07,29.394,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay494/A,BUFx2_ASAP7_75t_L,0.036
dvu_lane,clknet_leaf_16_clk,leaf level net,,M4,1.116,31.317,36.816,32.457,36.84,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_lagging.slot\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.185,25.2,34.752,26.409,34.776,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.081
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.503,26.385,35.136,27.912,35.16,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.063
dvu_lane,clknet_0_u_engine0.u_leading.count_clk,first net below a root,yes,M4,1.584,21.741,60.288,23.349,60.312,BUFx12f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_engine0.u_leading.count_clk_leaf_delay121/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_accumulator.u_update_gate.gated_clk,first net below a root,yes,M2,1.341,30.267,95.22,31.626,95.238,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5__f_u_accumulator.u_update_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.071
dvu_lane,clknet_0_u_reader.skid_clk,first net below a root,yes,M4,1.023,23.505,101.328,24.552,101.352,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_reader.skid_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_4_clk,leaf level net,,M2,1.008,31.5,136.386,32.526,136.404,BUFx8_ASAP7_75t_L,2,0,delaybuf_5_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_1__leaf_u_engine1.level\[0\].u_level_gate.gated_clk,leaf level net,,M4,1.041,36.576,149.328,37.641,149.352,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_7_u_engine1.level\[0\].u_level_gate.gated_clk_leaf_delay191/A,BUFx2_ASAP7_75t_L,0.291
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[0\].entry_clk,first net below a root,yes,M4,1.095,31.065,137.232,32.184,137.256,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine1.u_lagging.slot\[0\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay147_clock,leaf delay chain link,,M3,1.116,33.228,151.38,33.246,152.514,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay146/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[3\].entry_clk,first net below a root,yes,M4,1.461,30.432,122.976,31.917,123.0,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_engine1.u_lagging.slot\[3\].entry_clk_leaf_delay181/A,BUFx2_ASAP7_75t_L,0.555
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[3\].entry_clk,first net below a root,yes,M4,1.635,28.797,137.472,30.456,137.496,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine1.u_lagging.slot\[3\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_1__leaf_u_engine1.step_clk,leaf level net,,M4,1.035,42.837,125.424,43.896,125.448,BUFx12f_ASAP7_75t_L,5,0,clkbuf_leaf_3_u_engine1.step_clk_leaf_delay307/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_engine1.level\[2\].u_level_gate.gated_clk,clock gate output,yes,M4,1.209,48.432,128.064,49.665,128.088,ICGx2_ASAP7_75t_L,1,0,u_engine1.level\[2\].u_level_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.43,46.872,120.492,46.89,122.94,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_2__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay101/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,3.78,47.412,115.776,47.43,119.574,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay152_clock,leaf delay chain link,,M2,1.008,50.688,105.246,51.714,105.264,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39_clock,leaf delay chain link,,M3,1.314,64.476,132.516,64.494,133.848,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay42_clock,leaf delay chain link,,M3,1.206,52.74,104.94,52.758,106.164,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay42/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M4,1.641,58.8,146.4,60.465,146.424,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M3,1.776,60.372,144.627,60.39,146.421,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clknet_0_u_engine1.u_leading.slot\[3\].entry_clk,first net below a root,yes,M2,1.377,27.684,115.164,29.079,115.182,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine1.u_leading.slot\[3\].entry_clk_leaf_delay511/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.level\[3\].u_level_gate.gated_clk,first net below a root,yes,M4,1.767,48.777,109.2,50.568,109.224,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_engine1.level\[3\].u_level_gate.gated_clk_leaf_delay450/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.control_clk,first net below a root,yes,M2,1.127,44.1,89.784,45.245,89.802,BUFx12f_ASAP7_75t_L,2,0,clkbuf_0_u_engine1.control_clk/Y,BUFx12f_ASAP7_75t_L,0.119
dvu_lane,clknet_0_u_engine1.u_leading.slot\[5\].entry_clk,first net below a root,yes,M4,2.031,25.665,145.584,27.72,145.608,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_engine1.u_leading.slot\[5\].entry_clk_leaf_delay369/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.u_leading.slot\[5\].entry_clk,first net below a root,yes,M4,1.161,28.608,120.336,29.793,120.36,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_engine1.u_leading.slot\[5\].entry_clk_leaf_delay293/A,BUFx2_ASAP7_75t_L,0.033
dvu_lane,clknet_0_u_reader.sample_clk,first net below a root,yes,M2,1.197,23.283,117.054,24.498,117.072,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_reader.sample_clk_leaf_delay439/A,BUFx2_ASAP7_75t_L,0.098
dvu_lane,clkbuf_3_7_0_u_reader.sample_clk_leaf_delay431_clock,leaf delay chain link,,M3,1.008,23.04,110.376,23.058,111.402,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_7_0_u_reader.sample_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M4,1.893,59.52,94.32,61.437,94.344,BUFx12f_ASAP7_75t_L,4,0,clkbuf_leaf_8_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M4,1.659,60.405,92.496,62.088,92.52,BUFx12f_ASAP7_75t_L,4,0,clkbuf_leaf_10_clk/A,BUFx8_ASAP7_75t_L,0.307
dvu_lane,delaynet_10_clk,root delay chain link,,M4,4.839,54.681,98.928,59.544,98.952,BUFx12f_ASAP7_75t_L,4,0,delaybuf_10_clk/Y,BUFx12f_ASAP7_75t_L,0.165
dvu_lane,u_packer.g_entry\[5\].entry_clk,clock gate output,yes,M4,1.353,60.816,94.704,62.193,94.728,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.069
dvu_lane,clknet_leaf_9_clk,leaf level net,,M4,1.224,60.333,92.688,61.581,92.712,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_9_clk/Y,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[13\].entry_clk,first net below a root,yes,M4,1.455,60.801,92.784,62.28,92.808,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[13\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.201
dvu_lane,clknet_0_u_packer.g_entry\[8\].entry_clk,first net below a root,yes,M4,1.143,61.305,102.48,62.472,102.504,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_packer.g_entry\[8\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,u_packer.g_entry\[2\].entry_clk,clock gate output,yes,M2,1.644,60.187,91.17,61.849,91.188,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.057
dvu_lane,clknet_0_u_packer.g_entry\[2\].entry_clk,first net below a root,yes,M4,1.791,60.945,90.96,62.76,90.984,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[2\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.033
dvu_lane,clknet_leaf_11_clk,leaf level net,,M3,1.62,61.452,88.938,61.47,90.576,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[10\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,u_packer.g_entry\[11\].entry_clk,clock gate output,yes,M2,1.005,60.771,90.36,61.794,90.378,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_packer.g_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.066
dvu_lane,clknet_0_u_packer.g_entry\[10\].entry_clk,first net below a root,yes,M4,2.109,61.824,75.936,63.957,75.96,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_packer.g_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_leaf_11_clk_regs_leaf_delay480_clock,leaf delay chain link,,M3,1.008,59.292,151.578,59.31,152.604,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_11_clk_regs_leaf_delay480/Y,BUFx2_ASAP7_75t_L,0.0
