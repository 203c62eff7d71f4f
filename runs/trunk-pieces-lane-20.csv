# scripts/trunk_pieces.py --level dvu_lane build/dvu_lane/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.185,63.792,152.736,65.001,152.76,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_4_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,2.16,61.632,152.88,63.816,152.904,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_4_0_ring_clk/A,BUFx12f_ASAP7_75t_L,1.168
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.047,61.017,154.512,62.088,154.536,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_2_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.142
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M2,1.235,64.872,155.97,66.125,155.988,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_7_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.097
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.389,64.416,162.24,65.829,162.264,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_13_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.004
dvu_lane,clkbuf_leaf_0_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay60_clock,leaf delay chain link,,M3,1.278,35.892,33.966,35.91,35.262,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_0_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay60/Y,BUFx2_ASAP7_75t_L,0.307
dvu_lane,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77_clock,leaf delay chain link,,M3,1.17,39.312,27.756,39.33,28.944,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_9_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay77/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clknet_0_u_engine0.sample_clk,first net below a root,yes,M4,1.296,20.784,61.104,22.104,61.128,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine0.sample_clk_leaf_delay426/A,BUFx2_ASAP7_75t_L,0.225
dvu_lane,clkbuf_2_3__f_u_engine0.sample_clk_leaf_delay440_clock,leaf delay chain link,,M3,1.17,40.104,76.086,40.122,77.274,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine0.sample_clk_leaf_delay440/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_leaf_5_u_engine0.step_clk_leaf_delay200_clock,leaf delay chain link,,M2,1.008,39.384,70.074,40.41,70.092,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_5_u_engine0.step_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_3_6_0_u_engine0.level\[1\].u_level_gate.gated_clk,tree level net,,M3,2.469,42.192,60.243,42.21,62.73,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_13__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay381/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321_clock,leaf delay chain link,,M3,1.008,54.972,32.886,54.99,33.912,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_2__f_u_engine0.product_clk_leaf_delay321/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clkbuf_4_7__f_u_engine0.product_clk_leaf_delay291_clock,leaf delay chain link,,M2,1.062,62.874,28.188,63.954,28.206,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_7__f_u_engine0.product_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M2,1.091,44.1,19.62,45.209,19.638,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_engine0.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.079
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M2,1.017,45.171,57.312,46.206,57.33,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_engine0.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.071
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M4,1.188,45.861,30.144,47.073,30.168,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.433,47.052,30.147,47.07,32.598,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_7__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay317/A,BUFx2_ASAP7_75t_L,0.576
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,3.096,46.8,25.866,46.818,28.98,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_3_3_0_u_engine0.level\[2\].u_level_gate.gated_clk,tree level net,,M3,1.185,46.872,28.962,46.89,30.165,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_6__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay315/A,BUFx2_ASAP7_75t_L,0.953
dvu_lane,clkbuf_4_7__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay317_clock,leaf delay chain link,,M2,1.044,46.728,32.616,47.79,32.634,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_7__f_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay317/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.level\[3\].u_level_gate.gated_clk,first net below a root,yes,M4,2.139,48.021,63.312,50.184,63.336,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay365/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay378_clock,leaf delay chain link,,M3,1.656,47.052,27.72,47.07,29.394,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_1_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay494/A,BUFx2_ASAP7_75t_L,0.036
dvu_lane,clkbuf_3_0_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay382_clock,leaf delay chain link,,M3,1.206,48.204,22.626,48.222,23.85,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_0_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay493/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_3_0_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay493_clock,leaf delay chain link,,M2,1.368,46.944,23.976,48.33,23.994,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_0_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay493/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_3_2_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay404_clock,leaf delay chain link,,M3,1.17,47.88,22.356,47.898,23.544,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_2_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay404/Y,BUFx2_ASAP7_75t_L,0.253
dvu_lane,clknet_leaf_16_clk,leaf level net,,M4,1.116,31.317,36.816,32.457,36.84,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_lagging.slot\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.62,26.529,35.184,28.173,35.208,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.111
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.08,25.449,35.184,26.553,35.208,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_17_clk/Y,BUFx8_ASAP7_75t_L,0.111
dvu_lane,clknet_leaf_17_clk,leaf level net,,M3,2.394,25.452,32.544,25.47,34.956,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_leading.slot\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.u_leading.count_clk,first net below a root,yes,M4,1.584,21.741,60.288,23.349,60.312,BUFx12f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_engine0.u_leading.count_clk_leaf_delay121/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_accumulator.u_update_gate.gated_clk,first net below a root,yes,M2,1.341,30.267,95.22,31.626,95.238,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5__f_u_accumulator.u_update_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.071
dvu_lane,clknet_0_u_reader.skid_clk,first net below a root,yes,M4,1.44,23.505,101.328,24.969,101.352,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_reader.skid_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_4_clk,leaf level net,,M2,1.008,31.5,136.386,32.526,136.404,BUFx8_ASAP7_75t_L,2,0,delaybuf_5_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_1__leaf_u_engine1.level\[0\].u_level_gate.gated_clk,leaf level net,,M4,1.008,37.008,146.496,38.04,146.52,BUFx12f_ASAP7_75t_L,9,0,clkbuf_1_1__f_u_engine1.level\[0\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,2.277
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[0\].entry_clk,first net below a root,yes,M4,1.584,31.152,136.992,32.76,137.016,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine1.u_lagging.slot\[0\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.183
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[1\].entry_clk,first net below a root,yes,M4,1.005,31.824,152.928,32.853,152.952,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay147/A,BUFx2_ASAP7_75t_L,0.051
dvu_lane,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay147_clock,leaf delay chain link,,M3,1.548,33.12,151.38,33.138,152.946,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine1.u_lagging.slot\[1\].entry_clk_leaf_delay147/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_1__leaf_u_engine1.step_clk,leaf level net,,M4,1.035,42.837,125.424,43.896,125.448,BUFx12f_ASAP7_75t_L,5,0,clkbuf_leaf_3_u_engine1.step_clk_leaf_delay307/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_engine1.level\[2\].u_level_gate.gated_clk,clock gate output,yes,M4,1.209,48.432,128.064,49.665,128.088,ICGx2_ASAP7_75t_L,1,0,u_engine1.level\[2\].u_level_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.601,47.052,117.891,47.07,120.51,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_3__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay113/A,BUFx2_ASAP7_75t_L,0.017
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.43,46.872,120.492,46.89,122.94,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_2__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay101/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clknet_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M3,2.115,47.412,115.776,47.43,117.909,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_1_0_u_engine1.level\[2\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay152_clock,leaf delay chain link,,M2,1.008,50.688,105.174,51.714,105.192,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_4__f_u_engine1.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_3_0_u_engine1.product_clk_leaf_delay25_clock,leaf delay chain link,,M3,1.125,49.068,112.851,49.086,113.994,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_3_0_u_engine1.product_clk_leaf_delay25/Y,BUFx2_ASAP7_75t_L,0.037
dvu_lane,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39_clock,leaf delay chain link,,M3,1.314,64.476,132.516,64.494,133.848,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_15_0_u_engine1.product_clk_leaf_delay39/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay42_clock,leaf delay chain link,,M3,1.242,53.496,104.904,53.514,106.164,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_1_0_u_engine1.product_clk_leaf_delay41/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_0_0_u_engine1.product_clk_leaf_delay48_clock,leaf delay chain link,,M4,1.26,51.297,106.56,52.581,106.584,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_0_0_u_engine1.product_clk_leaf_delay47/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,delaynet_2_clk,root delay chain link,,M3,1.683,61.992,95.184,62.01,96.885,BUFx12f_ASAP7_75t_L,3,0,u_packer.u_output_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.output_clk,first net below a root,yes,M4,1.569,62.976,110.496,64.569,110.52,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_packer.output_clk_leaf_delay398/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_3__f_u_packer.output_clk_leaf_delay398_clock,leaf delay chain link,,M2,1.17,62.982,110.106,64.17,110.124,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_packer.output_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M4,1.641,58.8,146.4,60.465,146.424,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M3,1.776,60.372,144.627,60.39,146.421,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_status.stalls_clk_leaf_delay203/A,BUFx2_ASAP7_75t_L,0.054
dvu_lane,clknet_0_u_engine1.u_leading.slot\[3\].entry_clk,first net below a root,yes,M2,1.377,27.684,115.164,29.079,115.182,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine1.u_leading.slot\[3\].entry_clk_leaf_delay511/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.level\[3\].u_level_gate.gated_clk,first net below a root,yes,M4,1.593,51.072,107.904,52.689,107.928,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_engine1.level\[3\].u_level_gate.gated_clk_leaf_delay455/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_3_2_0_u_engine1.level\[3\].u_level_gate.gated_clk_leaf_delay455_clock,leaf delay chain link,,M3,1.71,52.884,106.056,52.902,107.784,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_2_0_u_engine1.level\[3\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.control_clk,first net below a root,yes,M2,1.127,44.1,89.784,45.245,89.802,BUFx12f_ASAP7_75t_L,2,0,clkbuf_0_u_engine1.control_clk/Y,BUFx12f_ASAP7_75t_L,0.119
dvu_lane,clknet_leaf_3_clk,leaf level net,,M3,1.35,27.792,129.438,27.81,130.806,BUFx8_ASAP7_75t_L,4,0,u_engine1.u_leading.slot\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.027
dvu_lane,clknet_0_u_engine1.u_leading.slot\[5\].entry_clk,first net below a root,yes,M4,1.815,25.881,145.536,27.72,145.56,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_engine1.u_leading.slot\[5\].entry_clk_leaf_delay369/A,BUFx2_ASAP7_75t_L,0.033
dvu_lane,clknet_0_u_reader.sample_clk,first net below a root,yes,M4,1.62,22.857,117.072,24.501,117.096,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_reader.sample_clk_leaf_delay439/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M3,1.491,54.684,97.635,54.702,99.144,BUFx12f_ASAP7_75t_L,4,0,delaybuf_10_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,delaynet_10_clk,root delay chain link,,M4,5.127,54.681,97.632,59.832,97.656,BUFx12f_ASAP7_75t_L,4,0,delaybuf_10_clk/Y,BUFx12f_ASAP7_75t_L,1.461
dvu_lane,clknet_leaf_8_clk,leaf level net,,M4,1.188,61.053,93.024,62.265,93.048,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[9\].entry_clk,first net below a root,yes,M4,1.017,59.136,93.312,60.177,93.336,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[9\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.203
dvu_lane,u_packer.g_entry\[5\].entry_clk,clock gate output,yes,M4,1.728,60.441,94.896,62.193,94.92,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.033
dvu_lane,clknet_leaf_9_clk,leaf level net,,M4,1.008,60.549,93.216,61.581,93.24,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[7\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_9_clk,leaf level net,,M3,1.815,60.552,91.404,60.57,93.237,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_10_clk,leaf level net,,M4,1.008,61.521,92.352,62.553,92.376,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_10_clk/Y,BUFx8_ASAP7_75t_L,0.039
dvu_lane,clknet_0_u_packer.g_entry\[1\].entry_clk,first net below a root,yes,M4,2.379,61.125,91.92,63.528,91.944,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_packer.g_entry\[1\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.123
dvu_lane,u_packer.g_entry\[2\].entry_clk,clock gate output,yes,M2,1.644,60.187,91.17,61.849,91.188,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.057
dvu_lane,clknet_leaf_11_clk,leaf level net,,M3,1.62,61.452,88.938,61.47,90.576,BUFx8_ASAP7_75t_L,4,0,u_packer.g_entry\[10\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,u_packer.g_entry\[11\].entry_clk,clock gate output,yes,M2,1.005,60.771,90.36,61.794,90.378,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_packer.g_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.066
dvu_lane,u_packer.g_entry\[15\].entry_clk,clock gate output,yes,M2,1.548,60.408,90.63,61.974,90.648,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[15\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.099
dvu_lane,clknet_0_u_packer.g_entry\[10\].entry_clk,first net below a root,yes,M4,1.965,61.968,75.936,63.957,75.96,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_packer.g_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.421,29.184,78.096,31.629,78.12,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_3_clk_regs_leaf_delay483/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.965,22.512,82.512,24.501,82.536,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_1_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.095,21.417,83.808,22.536,83.832,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank1_u_macro/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,4.083,24.477,82.416,28.584,82.44,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_1_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.425,56.688,41.184,64.137,41.208,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank4_u_macro/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.989,26.448,102.144,28.461,102.168,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_5_clk_regs_leaf_delay463/A,BUFx2_ASAP7_75t_L,0.147
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,6.531,31.677,78.144,38.232,78.168,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_3_clk_regs_leaf_delay483/A,BUFx2_ASAP7_75t_L,0.014
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.461,47.568,45.984,49.053,46.008,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_19_clk_regs/A,BUFx8_ASAP7_75t_L,9.946
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.659,49.029,45.744,56.712,45.768,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_19_clk_regs/A,BUFx8_ASAP7_75t_L,6.351
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.872,50.16,78.048,52.056,78.072,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,4.12
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,3.333,52.032,80.64,55.389,80.664,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,3.915,55.365,80.544,59.304,80.568,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_18_clk_regs_leaf_delay487/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,7.239,21.849,44.688,29.112,44.712,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_22_clk_regs/A,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,2.583,23.865,114.576,26.472,114.6,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank2_u_macro/A,BUFx12f_ASAP7_75t_L,0.534
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,1.911,42.153,60.912,44.088,60.936,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_21_clk_regs/A,BUFx8_ASAP7_75t_L,0.099
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,3.504,44.064,60.816,47.592,60.84,BUFx12f_ASAP7_75t_L,17,0,clkbuf_leaf_21_clk_regs/A,BUFx8_ASAP7_75t_L,2.008
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,11.607,38.553,76.752,50.184,76.776,BUFx12f_ASAP7_75t_L,17,0,clkbuf_1_0__f_clk_regs/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_clk_regs,leaf level net,,M4,4.128,59.376,81.888,63.528,81.912,BUFx12f_ASAP7_75t_L,17,0,clkbuf_sram_u_accumulator_u_bank5_u_macro/A,BUFx8_ASAP7_75t_L,0.735
dvu_lane,clkbuf_leaf_11_clk_regs_leaf_delay480_clock,leaf delay chain link,,M3,1.008,59.292,151.578,59.31,152.604,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_11_clk_regs_leaf_delay480/Y,BUFx2_ASAP7_75t_L,0.0
