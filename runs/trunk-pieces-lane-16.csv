# scripts/trunk_pieces.py --level dvu_lane build/dvu_lane/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.224,53.061,161.568,54.309,161.592,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_9_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.221,51.84,149.952,53.085,149.976,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_3_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_ring_clk,first net below a root,yes,M4,1.332,57.849,167.472,59.205,167.496,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_14_0_ring_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.product_clk,first net below a root,yes,M2,1.175,51.696,39.492,52.889,39.51,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_10_0_u_engine0.product_clk_leaf_delay112/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_14_0_u_engine0.product_clk_leaf_delay620_clock,leaf delay chain link,,M2,1.098,57.366,36.126,58.482,36.144,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_14_0_u_engine0.product_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,delaynet_20_clk,root delay chain link,,M3,1.44,55.188,59.886,55.206,61.344,BUFx12f_ASAP7_75t_L,1,0,delaybuf_21_clk/A,BUFx12f_ASAP7_75t_L,0.018
dvu_lane,clknet_0_u_engine0.level\[2\].u_level_gate.gated_clk,first net below a root,yes,M4,1.665,41.28,18.72,42.969,18.744,BUFx12f_ASAP7_75t_L,16,0,clkbuf_4_6_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay52/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_13_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay62_clock,leaf delay chain link,,M3,1.008,47.88,27.486,47.898,28.512,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_13_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay62/Y,BUFx2_ASAP7_75t_L,0.145
dvu_lane,clkbuf_4_5_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay80_clock,leaf delay chain link,,M4,1.044,40.425,18.816,41.493,18.84,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_5_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay79/A,BUFx2_ASAP7_75t_L,0.251
dvu_lane,clkbuf_4_2_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay98_clock,leaf delay chain link,,M3,1.314,41.472,6.282,41.49,7.614,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_2_0_u_engine0.level\[2\].u_level_gate.gated_clk_leaf_delay98/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.level\[3\].u_level_gate.gated_clk,first net below a root,yes,M4,1.623,46.761,20.4,48.408,20.424,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_engine0.level\[3\].u_level_gate.gated_clk_leaf_delay118/A,BUFx2_ASAP7_75t_L,0.033
dvu_lane,clkbuf_1_0__f_u_settings.pass_clk_leaf_delay501_clock,leaf delay chain link,,M2,1.152,42.3,74.466,43.47,74.484,BUFx2_ASAP7_75t_L,1,0,clkbuf_1_0__f_u_settings.pass_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_5__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay205_clock,leaf delay chain link,,M2,1.116,37.98,14.526,39.114,14.544,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_5__f_u_engine0.level\[1\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_9__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay124_clock,leaf delay chain link,,M3,1.206,40.752,37.71,40.77,38.934,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_9__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay124/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_6_0_u_engine0.level\[1\].u_level_gate.gated_clk,tree level net,,M2,1.566,45.324,32.274,46.908,32.292,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_13__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay220/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_15__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay202_clock,leaf delay chain link,,M3,1.008,45.468,49.554,45.486,50.58,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_15__f_u_engine0.level\[1\].u_level_gate.gated_clk_leaf_delay201/A,BUFx2_ASAP7_75t_L,0.05
dvu_lane,clkbuf_2_3__f_u_engine0.sample_clk_leaf_delay259_clock,leaf delay chain link,,M3,1.242,44.388,73.386,44.406,74.646,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine0.sample_clk_leaf_delay259/Y,BUFx2_ASAP7_75t_L,0.274
dvu_lane,clkbuf_1_1__f_u_settings.g_set\[1\].set_clk_leaf_delay458_clock,leaf delay chain link,,M3,1.44,40.356,78.246,40.374,79.704,BUFx2_ASAP7_75t_L,1,0,clkbuf_1_1__f_u_settings.g_set\[1\].set_clk_leaf_delay458/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_1_0__leaf_u_engine0.level\[0\].u_level_gate.gated_clk,leaf level net,,M2,1.332,24.66,4.23,26.01,4.248,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_14_u_engine0.level\[0\].u_level_gate.gated_clk_leaf_delay406/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[14\].entry_clk,first net below a root,yes,M4,2.835,59.037,76.032,61.896,76.056,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_packer.g_entry\[14\].entry_clk_leaf_delay516/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_1__f_u_packer.g_entry\[14\].entry_clk_leaf_delay498_clock,leaf delay chain link,,M2,1.458,63.522,77.706,64.998,77.724,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_1__f_u_packer.g_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_2__f_u_packer.g_entry\[14\].entry_clk_leaf_delay536_clock,leaf delay chain link,,M4,1.44,58.821,100.896,60.285,100.92,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_2__f_u_packer.g_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.094
dvu_lane,clkbuf_2_2__f_u_packer.g_entry\[1\].entry_clk_leaf_delay532_clock,leaf delay chain link,,M2,1.332,58.176,99.846,59.526,99.864,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_2__f_u_packer.g_entry\[1\].entry_clk_leaf_delay532/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_packer.g_entry\[3\].entry_clk,clock gate output,yes,M2,1.423,59.256,86.31,60.697,86.328,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.073
dvu_lane,clkbuf_2_3__f_u_packer.g_entry\[6\].entry_clk_leaf_delay553_clock,leaf delay chain link,,M3,1.17,62.82,96.066,62.838,97.254,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_packer.g_entry\[6\].entry_clk_leaf_delay553/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_packer.g_entry\[4\].entry_clk,first net below a root,yes,M4,1.2,61.488,76.176,62.712,76.2,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_packer.g_entry\[4\].entry_clk_leaf_delay524/A,BUFx2_ASAP7_75t_L,1.714
dvu_lane,u_packer.g_entry\[15\].entry_clk,clock gate output,yes,M2,1.476,58.968,88.47,60.462,88.488,ICGx2_ASAP7_75t_L,1,0,u_packer.g_entry\[15\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.091
dvu_lane,clknet_0_u_engine1.control_clk,first net below a root,yes,M3,1.224,47.736,96.426,47.754,97.668,BUFx12f_ASAP7_75t_L,2,0,clkbuf_0_u_engine1.control_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_magnitude.magnitude_clk,first net below a root,yes,M3,1.044,45.972,91.368,45.99,92.43,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_magnitude.magnitude_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_leaf_17_clk,leaf level net,,M4,1.008,28.617,42.0,29.649,42.024,BUFx8_ASAP7_75t_L,4,0,u_engine0.u_lagging.slot\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[1\].entry_clk,first net below a root,yes,M4,1.137,28.704,55.68,29.865,55.704,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_engine0.u_lagging.slot\[1\].entry_clk_leaf_delay481/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[1\].entry_clk,first net below a root,yes,M4,1.488,25.152,40.416,26.664,40.44,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine0.u_lagging.slot\[1\].entry_clk/Y,BUFx12f_ASAP7_75t_L,2.455
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[1\].entry_clk,first net below a root,yes,M4,1.617,26.64,42.816,28.281,42.84,BUFx12f_ASAP7_75t_L,4,0,clkbuf_0_u_engine0.u_lagging.slot\[1\].entry_clk/Y,BUFx12f_ASAP7_75t_L,0.183
dvu_lane,u_engine0.u_lagging.slot\[0\].entry_clk,clock gate output,yes,M2,1.152,28.224,42.03,29.394,42.048,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_engine0.u_lagging.slot\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.079
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[2\].entry_clk,first net below a root,yes,M4,1.737,29.184,56.064,30.945,56.088,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_engine0.u_lagging.slot\[2\].entry_clk_leaf_delay467/A,BUFx2_ASAP7_75t_L,0.135
dvu_lane,clknet_0_u_engine0.u_lagging.slot\[2\].entry_clk,first net below a root,yes,M4,2.007,27.177,55.968,29.208,55.992,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_engine0.u_lagging.slot\[2\].entry_clk_leaf_delay497/A,BUFx2_ASAP7_75t_L,0.231
dvu_lane,clknet_leaf_16_clk,leaf level net,,M3,1.458,30.852,49.518,30.87,50.994,BUFx8_ASAP7_75t_L,4,0,clkbuf_leaf_16_clk/Y,BUFx8_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine0.u_leading.slot\[2\].entry_clk,first net below a root,yes,M4,1.26,29.553,64.704,30.837,64.728,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_engine0.u_leading.slot\[2\].entry_clk_leaf_delay468/A,BUFx2_ASAP7_75t_L,0.069
dvu_lane,clknet_0_u_engine0.u_leading.slot\[5\].entry_clk,first net below a root,yes,M4,1.743,26.817,38.256,28.584,38.28,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine0.u_leading.slot\[5\].entry_clk_leaf_delay538/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_2_3__f_u_engine0.u_leading.slot\[3\].entry_clk_leaf_delay505_clock,leaf delay chain link,,M3,1.008,30.888,64.476,30.906,65.502,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_3__f_u_engine0.u_leading.slot\[3\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.114
dvu_lane,u_engine1.level\[0\].u_level_gate.gated_clk,clock gate output,yes,M2,1.329,37.443,135.684,38.79,135.702,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_engine1.level\[0\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.055
dvu_lane,clknet_1_0__leaf_u_engine1.level\[0\].u_level_gate.gated_clk,leaf level net,,M2,1.224,36.936,128.97,38.178,128.988,BUFx12f_ASAP7_75t_L,7,0,clkbuf_leaf_13_u_engine1.level\[0\].u_level_gate.gated_clk_leaf_delay344/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_leaf_12_u_engine1.step_clk_leaf_delay310_clock,leaf delay chain link,,M3,1.008,25.74,123.84,25.758,124.866,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_12_u_engine1.step_clk_leaf_delay309/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_leaf_4_u_engine1.step_clk_leaf_delay324_clock,leaf delay chain link,,M2,1.116,43.452,128.16,44.586,128.178,BUFx2_ASAP7_75t_L,1,0,clkbuf_leaf_4_u_engine1.step_clk_leaf_delay323/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_engine1.level\[2\].u_level_gate.gated_clk,clock gate output,yes,M4,1.152,46.977,136.8,48.153,136.824,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_engine1.level\[2\].u_level_gate.gated_clk/A,BUFx12f_ASAP7_75t_L,0.121
dvu_lane,clknet_3_5_0_u_engine1.level\[2\].u_level_gate.gated_clk,tree level net,,M2,1.224,42.156,161.37,43.398,161.388,BUFx12f_ASAP7_75t_L,2,0,clkbuf_4_10__f_u_engine1.level\[2\].u_level_gate.gated_clk_leaf_delay208/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_3_7_0_u_engine1.level\[1\].u_level_gate.gated_clk,tree level net,,M3,2.016,41.328,147.636,41.346,149.67,BUFx12f_ASAP7_75t_L,2,0,clkbuf_3_7_0_u_engine1.level\[1\].u_level_gate.gated_clk/Y,BUFx12f_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_status.stalls_clk,first net below a root,yes,M2,1.493,44.587,164.88,46.098,164.898,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_status.stalls_clk_leaf_delay306/A,BUFx2_ASAP7_75t_L,0.08
dvu_lane,clkbuf_4_11_0_u_engine1.product_clk_leaf_delay5_clock,leaf delay chain link,,M3,1.044,64.98,132.246,64.998,133.308,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_11_0_u_engine1.product_clk_leaf_delay5/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_4_4_0_u_engine1.product_clk_leaf_delay56_clock,leaf delay chain link,,M3,1.206,60.588,117.09,60.606,118.314,BUFx2_ASAP7_75t_L,1,0,clkbuf_4_4_0_u_engine1.product_clk_leaf_delay56/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clknet_0_u_status.passes_clk,first net below a root,yes,M3,1.008,47.88,151.38,47.898,152.406,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_status.passes_clk_leaf_delay348/A,BUFx2_ASAP7_75t_L,0.126
dvu_lane,clkbuf_2_0__f_u_status.passes_clk_leaf_delay370_clock,leaf delay chain link,,M3,1.08,47.268,150.066,47.286,151.164,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_0__f_u_status.passes_clk_leaf_delay370/Y,BUFx2_ASAP7_75t_L,0.055
dvu_lane,clknet_0_u_accumulator.u_update_gate.gated_clk,first net below a root,yes,M4,2.259,37.005,98.352,39.288,98.376,BUFx12f_ASAP7_75t_L,8,0,clkbuf_3_5__f_u_accumulator.u_update_gate.gated_clk_leaf_delay404/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clkbuf_3_1__f_u_accumulator.u_update_gate.gated_clk_leaf_delay395_clock,leaf delay chain link,,M3,1.08,37.368,91.026,37.386,92.124,BUFx2_ASAP7_75t_L,1,0,clkbuf_3_1__f_u_accumulator.u_update_gate.gated_clk_leaf_delay395/Y,BUFx2_ASAP7_75t_L,0.019
dvu_lane,clknet_0_u_engine1.u_lagging.slot\[2\].entry_clk,first net below a root,yes,M4,2.064,31.92,123.024,34.008,123.048,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine1.u_lagging.slot\[2\].entry_clk_leaf_delay264/A,BUFx2_ASAP7_75t_L,4.827
dvu_lane,clkbuf_2_1__f_u_engine1.u_lagging.slot\[2\].entry_clk_leaf_delay330_clock,leaf delay chain link,,M3,1.17,39.168,121.716,39.186,122.904,BUFx2_ASAP7_75t_L,1,0,clkbuf_2_1__f_u_engine1.u_lagging.slot\[2\].entry_clk_leaf_delay330/Y,BUFx2_ASAP7_75t_L,0.0
dvu_lane,clknet_0_u_engine1.u_leading.slot\[1\].entry_clk,first net below a root,yes,M4,1.8,28.977,111.504,30.801,111.528,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_engine1.u_leading.slot\[1\].entry_clk_leaf_delay526/A,BUFx2_ASAP7_75t_L,0.065
dvu_lane,clknet_0_u_engine1.u_leading.slot\[1\].entry_clk,first net below a root,yes,M4,1.764,27.933,122.112,29.721,122.136,BUFx12f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_engine1.u_leading.slot\[1\].entry_clk_leaf_delay540/A,BUFx2_ASAP7_75t_L,0.0
dvu_lane,u_engine1.u_leading.count_clk,clock gate output,yes,M4,1.188,26.421,103.728,27.633,103.752,ICGx2_ASAP7_75t_L,1,0,u_engine1.u_leading.u_count_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.003
dvu_lane,clknet_0_u_engine1.u_leading.count_clk,first net below a root,yes,M4,1.44,25.341,103.056,26.805,103.08,BUFx12f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_engine1.u_leading.count_clk/A,BUFx12f_ASAP7_75t_L,0.22
dvu_lane,clknet_leaf_2_clk,leaf level net,,M3,1.314,29.016,121.644,29.034,122.976,BUFx8_ASAP7_75t_L,4,0,u_engine1.u_leading.slot\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
