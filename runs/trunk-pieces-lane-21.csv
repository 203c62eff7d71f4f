# scripts/trunk_pieces.py --level dvu_lane build/dvu_lane/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.185,63.792,152.736,65.001,152.76,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_4_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,2.16,61.632,152.88,63.816,152.904,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_4_0_ring_clk/A,BUFx12f_ASAP7_75t_L,1.168
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M2,1.235,64.872,155.97,66.125,155.988,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_7_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.097
dvu_lane,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77_clock,leaf delay chain link,,M3,1.17,39.312,27.756,39.33,28.944,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clknet_1_0__leaf_u_engine0.step_clk,leaf level net,,M3,1.008,41.472,57.96,41.49,58.986,BUFx12f_ASAP7_75t_L,6,0,clkbuf_leaf_10_u_engine0.step_clk_leaf_delay145/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321_clock,leaf delay chain link,,M3,1.008,54.972,32.886,54.99,33.912,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clkbuf_4_7__f_u_engine0.product_clk_leaf_delay291_clock,leaf delay chain link,,M2,1.062,62.874,28.188,63.954,28.206,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_7__f_u_engine0.product_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M2,1.091,44.1,19.62,45.209,19.638,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_engine0.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.079
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M2,1.017,45.171,57.384,46.206,57.402,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_engine0.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.061
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M4,1.188,45.861,30.144,47.073,30.168,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.433,47.052,30.147,47.07,32.598,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_7__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay317/A,BUFx2_ASAP7_75t_L,0.036
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,3.132,46.8,25.866,46.818,29.016,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,1.149,46.872,28.998,46.89,30.165,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.953
dvu_lane,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay378_clock,leaf delay chain link,,M3,1.386,47.052,27.99,47.07,29.394,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay494/A,BUFx2_ASAP7_75t_L,0.036
dvu_lane,clknet_leaf_16_clk,leaf level net,,M4,1.116,31.317,36.816,32.457,36.84,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_lagging.slot\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.62,26.529,35.184,28.173,35.208,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.111
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.08,25.449,35.184,26.553,35.208,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.111
dvu_lane,clknet_leaf_17_clk,leaf level net,,M3,2.394,25.452,32.544,25.47,34.956,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_leading.slot\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[5\].entry_clk,first net below a root,yes,M4,1.035,28.293,35.472,29.352,35.496,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine0.u_lagging.slot\[5\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.171
dvu_lane,clknet_0_u_engine0.u_leading.count_clk,first net below a root,yes,M4,1.584,21.741,60.288,23.349,60.312,BUFx12f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_engine0.u_leading.count_clk_leaf_delay121/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_accumulator.u_update_gate.gated_clk,first net below a root,yes,M2,1.341,30.267,95.22,31.626,95.238,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5__f_u_accumulator.u_update_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.071
dvu_lane,clknet_0_u_reader.skid_clk,first net below a root,yes,M4,1.023,23.505,101.328,24.552,101.352,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_reader.skid_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay147_clock,leaf delay chain link,,M3,1.116,33.228,151.38,33.246,152.514,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay146/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[3\].entry_clk,first net below a root,yes,M4,1.497,30.432,122.976,31.953,123.0,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_engine1.u_lagging.slot\[3\].entry_clk_leaf_delay181/A,BUFx2_ASAP7_75t_L,0.519
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[3\].entry_clk,first net below a root,yes,M4,1.635,28.797,137.472,30.456,137.496,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine1.u_lagging.slot\[3\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_1__leaf_u_engine1.step_clk,leaf level net,,M4,1.035,42.837,125.424,43.896,125.448,BUFx12f_ASAP7_75t_L,5,0,clkbuf_leaf_3_u_engine1.step_clk_leaf_delay307/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_engine1.level\[2\].u_level_gate.gated_clk,clock gate output,yes,M4,1.101,48.432,128.064,49.557,128.088,ICGx2_ASAP7_75t_L,1,0,u_engine1.level\[2\].u_level_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,1.731,47.412,115.776,47.43,117.525,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,3.093,47.268,117.507,47.286,120.618,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_3__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay113/A,BUFx2_ASAP7_75t_L,0.215
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.322,46.872,120.6,46.89,122.94,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_2__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay101/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay152_clock,leaf delay chain link,,M2,1.008,50.688,105.246,51.714,105.264,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.product_clk,first net below a root,yes,M4,2.232,47.913,113.232,50.169,113.256,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_3_0_u_engine1.product_clk_leaf_delay27/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_3_0_u_engine1.product_clk_leaf_delay27_clock,leaf delay chain link,,M4,1.149,48.96,112.944,50.133,112.968,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_3_0_u_engine1.product_clk_leaf_delay27/Y,BUFx2_ASAP7_75t_L,0.226
dvu_lane,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39_clock,leaf delay chain link,,M3,1.314,64.476,132.516,64.494,133.848,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay42_clock,leaf delay chain link,,M3,1.206,52.74,104.94,52.758,106.164,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay42/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.output_clk,first net below a root,yes,M4,1.488,63.024,104.928,64.536,104.952,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_packer.output_clk_leaf_delay376/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M4,1.641,58.8,146.4,60.465,146.424,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M3,1.776,60.372,144.627,60.39,146.421,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clknet_0_u_engine1.u_leading.slot\[3\].entry_clk,first net below a root,yes,M2,1.269,27.792,115.164,29.079,115.182,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_engine1.u_leading.slot\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.045
dvu_lane,clknet_0_u_engine1.level\[3\].u_level_gate.gated_clk,first net below a root,yes,M4,1.641,50.88,106.56,52.545,106.584,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_engine1.level\[3\].u_level_gate.gated_clk_leaf_delay455/A,BUFx2_ASAP7_75t_L,0.123
dvu_lane,clknet_0_u_engine1.control_clk,first net below a root,yes,M2,1.127,44.1,89.784,45.245,89.802,BUFx12f_ASAP7_75t_L,2,0,clkbuf_0_u_engine1.control_clk/Y,BUFx12f_ASAP7_75t_L,0.119
dvu_lane,clknet_leaf_3_clk,leaf level net,,M3,1.314,27.864,129.438,27.882,130.77,BUFx8_ASAP7_75t_L,4,0,u_engine1.u_leading.slot\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.099
dvu_lane,clknet_0_u_reader.sample_clk,first net below a root,yes,M2,1.197,23.283,117.054,24.498,117.072,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_reader.sample_clk_leaf_delay439/A,BUFx2_ASAP7_75t_L,0.098
dvu_lane,delaynet_10_clk,root delay chain link,,M3,1.251,54.684,97.875,54.702,99.144,BUFx12f_ASAP7_75t_L,4,0,delaybuf_10_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M3,1.881,62.352,92.106,62.37,94.005,BUFx12f_ASAP7_75t_L,4,0,clkbuf_leaf_10_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M4,1.749,59.808,95.136,61.581,95.16,BUFx12f_ASAP7_75t_L,4,0,clkbuf_leaf_8_clk/A,BUFx8_ASAP7_75t_L,0.663
dvu_lane,delaynet_10_clk,root delay chain link,,M4,5.055,54.753,97.632,59.832,97.656,BUFx12f_ASAP7_75t_L,4,0,delaybuf_10_clk/Y,BUFx12f_ASAP7_75t_L,1.461
dvu_lane,clknet_leaf_8_clk,leaf level net,,M4,1.188,61.053,93.024,62.265,93.048,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[9\].entry_clk,first net below a root,yes,M4,1.104,59.136,93.312,60.264,93.336,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[9\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.189
dvu_lane,u_packer.g_entry\[5\].entry_clk,clock gate output,yes,M4,1.836,60.333,94.896,62.193,94.92,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.033
dvu_lane,clknet_leaf_9_clk,leaf level net,,M4,1.008,60.549,93.216,61.581,93.24,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[7\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_9_clk,leaf level net,,M3,1.815,60.552,91.404,60.57,93.237,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[14\].entry_clk,first net below a root,yes,M4,2.877,60.912,77.904,63.813,77.928,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_packer.g_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_10_clk,leaf level net,,M4,1.008,61.521,92.352,62.553,92.376,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_10_clk/Y,BUFx8_ASAP7_75t_L,0.039
dvu_lane,clknet_0_u_packer.g_entry\[1\].entry_clk,first net below a root,yes,M4,1.839,61.665,91.68,63.528,91.704,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[1\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.674
dvu_lane,u_packer.g_entry\[2\].entry_clk,clock gate output,yes,M2,1.644,60.187,91.17,61.849,91.188,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.057
dvu_lane,clknet_leaf_11_clk,leaf level net,,M3,1.62,61.452,88.938,61.47,90.576,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[10\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,u_packer.g_entry\[11\].entry_clk,clock gate output,yes,M2,1.005,60.771,90.36,61.794,90.378,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_packer.g_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.066
dvu_lane,u_packer.g_entry\[15\].entry_clk,clock gate output,yes,M2,1.548,60.408,90.63,61.974,90.648,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[15\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.099
dvu_lane,clknet_0_u_packer.g_entry\[15\].entry_clk,first net below a root,yes,M4,1.053,61.008,100.272,62.085,100.296,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_packer.g_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[10\].entry_clk,first net below a root,yes,M4,1.965,61.968,75.936,63.957,75.96,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_packer.g_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.493,29.184,78.096,31.701,78.12,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_3_clk_regs_leaf_delay483/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,5.223,31.785,78.144,37.032,78.168,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_3_clk_regs_leaf_delay483/A,BUFx2_ASAP7_75t_L,0.068
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.2,37.008,78.144,38.232,78.168,BUFx12f_ASAP7_75t_L,17,0,clkbuf_1_0__f_clk_regs/Y,BUFx12f_ASAP7_75t_L,1.221
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.965,22.512,82.512,24.501,82.536,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_1_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.095,21.417,83.808,22.536,83.832,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank1_u_macro/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,11.607,38.553,76.752,50.184,76.776,BUFx12f_ASAP7_75t_L,17,0,clkbuf_1_0__f_clk_regs/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.989,26.448,102.144,28.461,102.168,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_5_clk_regs_leaf_delay463/A,BUFx2_ASAP7_75t_L,0.147
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.461,47.568,45.984,49.053,46.008,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_19_clk_regs/A,BUFx8_ASAP7_75t_L,9.946
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.659,49.029,45.744,56.712,45.768,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_19_clk_regs/A,BUFx8_ASAP7_75t_L,6.351
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.872,50.16,78.048,52.056,78.072,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,4.12
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,3.333,52.032,80.64,55.389,80.664,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.179,58.101,80.688,59.304,80.712,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,2.679
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.736,55.365,80.544,58.125,80.568,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.239,21.849,44.688,29.112,44.712,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_22_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,4.083,24.477,82.416,28.584,82.44,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_1_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.583,23.865,114.576,26.472,114.6,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank2_u_macro/A,BUFx12f_ASAP7_75t_L,0.534
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.091,41.973,60.912,44.088,60.936,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_21_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,3.504,44.064,60.816,47.592,60.84,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_21_clk_regs/A,BUFx8_ASAP7_75t_L,2.008
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.425,56.688,41.184,64.137,41.208,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank4_u_macro/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,4.128,59.376,81.888,63.528,81.912,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank5_u_macro/A,BUFx8_ASAP7_75t_L,0.735
dvu_lane,clkbuf_leaf_11_clk_regs_leaf_delay480_clock,leaf delay chain link,,M3,1.008,59.292,151.578,59.31,152.604,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_11_clk_regs_leaf_delay480/Y,BUFx2_ASAP7_75t_L,0.0
