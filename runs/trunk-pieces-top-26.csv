# scripts/trunk_pieces.py --level dvu build/dvu/6_final.def
level,net,kind,wide,layer,length_um,x1,y1,x2,y2,driver,tree_sinks,leaf_sinks,nearest_tree_pin,nearest_master,distance_um
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,2.4,240.96,205.152,243.384,205.176,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater2/A,BUFx16f_ASAP7_75t_L,33.115
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.84,219.552,205.152,223.416,205.176,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater2/A,BUFx16f_ASAP7_75t_L,53.083
dvu,ring_clock_entry_repeater1_clock,ring entry repeater,,M4,3.84,235.536,205.152,239.4,205.176,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater2/A,BUFx16f_ASAP7_75t_L,37.099
dvu,ring_clock_entry_repeater2_clock,ring entry repeater,,M4,1.296,289.92,205.152,291.24,205.176,BUFx16f_ASAP7_75t_L,1,0,ring_clock_entry_repeater2/Y,BUFx16f_ASAP7_75t_L,12.273
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M2,1.143,412.101,205.146,413.262,205.164,BUFx16f_ASAP7_75t_L,3,0,ring_tree1/A,BUFx16f_ASAP7_75t_L,0.075
dvu,ring_tree_clock,"H-tree, tap or feed",yes,M2,1.116,413.244,205.236,414.378,205.254,BUFx16f_ASAP7_75t_L,3,0,ring_tree_top/A,BUFx16f_ASAP7_75t_L,0.063
dvu,ring_tree010_clock,"H-tree, tap or feed",yes,M5,2.516,262.128,197.424,262.152,199.964,BUFx16f_ASAP7_75t_L,1,0,ring_tree010_lane/A,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M4,1.173,338.016,205.008,339.213,205.032,BUFx16f_ASAP7_75t_L,1,0,ring_tree011/Y,BUFx16f_ASAP7_75t_L,24.348
dvu,ring_tree011_clock,"H-tree, tap or feed",yes,M4,2.955,339.189,204.912,342.168,204.936,BUFx16f_ASAP7_75t_L,1,0,ring_tree011_lane/A,BUFx16f_ASAP7_75t_L,22.112
dvu,ring_tree1_clock,"H-tree, tap or feed",yes,M4,2.871,413.097,205.008,415.992,205.032,BUFx16f_ASAP7_75t_L,2,0,ring_tree1/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,ring_tree100_clock,"H-tree, tap or feed",yes,M3,1.656,463.464,196.974,463.482,198.648,BUFx16f_ASAP7_75t_L,1,0,ring_tree100_lane/A,BUFx16f_ASAP7_75t_L,0.342
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,1.392,418.224,205.296,419.64,205.32,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.006
dvu,ring_tree_top_clock,"H-tree, tap or feed",yes,M4,1.152,417.072,205.2,418.248,205.224,BUFx16f_ASAP7_75t_L,2,0,ring_clock_register_delay0_1/A,BUFx4_ASAP7_75t_L,0.039
dvu,ring_clock_register_clock,"H-tree, tap or feed",yes,M4,1.536,407.088,205.488,408.648,205.512,BUFx16f_ASAP7_75t_L,1,0,ring_clock_register/Y,BUFx16f_ASAP7_75t_L,4.816
dvu,ring_clock_register_clock,"H-tree, tap or feed",yes,M4,1.365,412.128,205.392,413.517,205.416,BUFx16f_ASAP7_75t_L,1,0,ring_clock_register/Y,BUFx16f_ASAP7_75t_L,0.009
dvu,clknet_1_0_0_ring_clock_register_clock,tree level net,,M3,2.034,225.072,192.042,225.09,194.094,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_3_ring_clock_register_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_1_0_ring_clock_register_clock,tree level net,,M3,1.8,246.06,195.516,246.078,197.334,BUFx12f_ASAP7_75t_L,12,0,clkbuf_leaf_4_ring_clock_register_clock/A,BUFx8_ASAP7_75t_L,0.018
dvu,ring_clock_gate_clock,"H-tree, tap or feed",yes,M4,1.728,287.088,199.296,288.84,199.32,BUFx16f_ASAP7_75t_L,1,0,u_ring_stop.u_settings_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,58.392
dvu,ring_clock_gate_clock,"H-tree, tap or feed",yes,M4,2.016,331.968,199.632,334.008,199.656,BUFx16f_ASAP7_75t_L,1,0,ring_clock_gate/Y,BUFx16f_ASAP7_75t_L,79.633
dvu,ring_clock_gate_clock,"H-tree, tap or feed",yes,M5,1.076,333.984,199.632,334.008,200.732,BUFx16f_ASAP7_75t_L,1,0,ring_clock_gate/Y,BUFx16f_ASAP7_75t_L,79.568
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,1.929,326.064,7.296,328.017,7.32,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,45.814
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,3.747,330.045,7.632,333.816,7.656,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,40.013
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,2.052,327.993,7.536,330.069,7.56,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,43.76
dvu,clock_tree0_clock,"H-tree, tap or feed",yes,M4,1.536,362.88,7.44,364.44,7.464,BUFx16f_ASAP7_75t_L,2,0,clock_tree0/Y,BUFx16f_ASAP7_75t_L,9.396
dvu,clock_tree001_clock,"H-tree, tap or feed",yes,M4,1.2,110.736,7.728,111.96,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/A,BUFx16f_ASAP7_75t_L,9.957
dvu,clock_tree001_clock,"H-tree, tap or feed",yes,M4,3.261,118.56,7.968,121.845,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree001_top/A,BUFx16f_ASAP7_75t_L,0.408
dvu,clock_south_normal_register_1_delay2_1_clock,delay chain link,,M4,4.716,117.177,7.632,121.917,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_1_delay0_3_clock,delay chain link,,M4,2.211,116.493,7.68,118.728,7.704,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay0_4/A,BUFx4_ASAP7_75t_L,0.189
dvu,clock_south_normal_register_1_delay0_4_clock,delay chain link,,M4,1.005,126.288,7.632,127.317,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_1_delay0_5/A,BUFx4_ASAP7_75t_L,0.237
dvu,clock_south_normal_gate_1_delay0_3_clock,delay chain link,,M4,1.863,116.889,7.584,118.776,7.608,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_1_delay0_4/A,BUFx4_ASAP7_75t_L,0.285
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,1.779,226.365,7.968,228.168,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree011/A,BUFx16f_ASAP7_75t_L,44.712
dvu,clock_tree01_clock,"H-tree, tap or feed",yes,M4,4.068,222.297,7.728,226.389,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree011/A,BUFx16f_ASAP7_75t_L,46.491
dvu,clock_tree010_top_clock,"H-tree, tap or feed",yes,M4,1.227,223.413,8.448,224.664,8.472,BUFx16f_ASAP7_75t_L,3,0,clock_tree010_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_sequencer.tile_clk,first net below a root,,M3,1.35,251.928,203.076,251.946,204.444,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_sequencer.tile_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clock_north_normal_register_2_clock,"H-tree, tap or feed",yes,M5,1.068,197.76,190.404,197.784,191.496,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_register_2/Y,BUFx16f_ASAP7_75t_L,9.951
dvu,clock_north_normal_register_2_clock,"H-tree, tap or feed",yes,M3,9.981,197.46,191.475,197.478,201.474,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_register_2/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M4,3.039,242.817,201.696,245.88,201.72,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_3_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_register_2_clock,leaf level net,,M3,1.731,251.352,200.067,251.37,201.816,BUFx16f_ASAP7_75t_L,10,0,clkbuf_leaf_5_clock_north_normal_register_2_clock/A,BUFx8_ASAP7_75t_L,0.316
dvu,clock_south_normal_register_2_delay2_1_clock,delay chain link,,M4,3.696,218.448,7.632,222.168,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay1_1/A,BUFx4_ASAP7_75t_L,0.384
dvu,clock_south_normal_register_2_delay0_3_clock,delay chain link,,M4,3.075,219.165,7.584,222.264,7.608,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_2_delay0_4/A,BUFx4_ASAP7_75t_L,1.587
dvu,clock_south_normal_gate_2_delay2_1_clock,delay chain link,,M4,5.148,222.189,8.208,227.361,8.232,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay1_1_clock,delay chain link,,M4,5.112,222.477,8.16,227.613,8.184,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_2_clock,delay chain link,,M4,4.725,222.864,7.92,227.613,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_gate_2_delay0_3_clock,delay chain link,,M4,3.708,222.549,7.968,226.281,7.992,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2/A,BUFx16f_ASAP7_75t_L,0.135
dvu,clock_south_normal_gate_2_delay0_3_clock,delay chain link,,M4,1.44,226.257,7.872,227.721,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_2_delay0_3/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.476,238.932,11.826,240.426,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[2\].lane_cfg_clk,first net below a root,,M2,1.008,240.408,11.826,241.434,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[2\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree011_clock,"H-tree, tap or feed",yes,M4,49.212,273.993,7.68,323.229,7.704,BUFx16f_ASAP7_75t_L,2,0,clock_tree011_top/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.248,302.16,8.16,303.432,8.184,BUFx16f_ASAP7_75t_L,4,0,clock_north_feed_3/A,BUFx16f_ASAP7_75t_L,4.614
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.191,318.201,7.536,319.416,7.56,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_register_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.039
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M2,2.016,326.052,7.596,328.086,7.614,BUFx16f_ASAP7_75t_L,4,0,clock_south_normal_gate_3_delay2_1/A,BUFx4_ASAP7_75t_L,0.314
dvu,clock_tree011_top_clock,"H-tree, tap or feed",yes,M4,1.104,323.136,7.632,324.264,7.656,BUFx16f_ASAP7_75t_L,4,0,clock_tree011_top/Y,BUFx16f_ASAP7_75t_L,0.027
dvu,clknet_0_clock_north_normal_gate_3_clock,first net below a root,,M5,1.152,337.728,197.508,337.752,198.684,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_north_normal_gate_3_clock/Y,BUFx16f_ASAP7_75t_L,2.763
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,1.713,341.76,196.704,343.497,196.728,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_3_clock,leaf level net,,M5,1.68,343.536,196.704,343.56,198.408,BUFx16f_ASAP7_75t_L,11,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.152,360.792,197.316,361.962,197.334,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,2.427,295.632,194.979,295.65,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.03
dvu,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M2,1.116,311.184,194.886,312.318,194.904,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.854,327.06,192.996,327.078,194.868,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.131,331.269,196.752,332.424,196.776,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.081
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,2.572,334.176,196.676,334.2,199.272,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.028
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,1.044,343.725,198.528,344.793,198.552,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_3_clock,leaf level net,,M4,1.476,360.717,197.76,362.217,197.784,BUFx16f_ASAP7_75t_L,15,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.476
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,2.496,340.704,194.112,340.728,196.632,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.009
dvu,clknet_0_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M4,1.515,339.189,197.328,340.728,197.352,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[1\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.315
dvu,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.17,359.676,197.046,359.694,198.234,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[1\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.285
dvu,clknet_0_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.108,328.32,194.928,328.344,196.06,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[2\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.05
dvu,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M3,1.62,344.844,197.046,344.862,198.684,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[3\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.375
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,1.413,354.6,196.803,354.618,198.234,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.126
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk,first net below a root,,M3,1.377,354.6,195.426,354.618,196.821,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.342
dvu,clknet_0_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M4,1.029,353.28,197.184,354.333,197.208,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[3\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.381
dvu,u_sequencer.error_clk,clock gate output,,M2,1.224,292.32,190.296,293.562,190.314,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_sequencer.error_clk,first net below a root,,M3,1.44,295.812,189.756,295.83,191.214,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_sequencer.error_clk/A,BUFx16f_ASAP7_75t_L,0.162
dvu,clknet_2_3_0_clock_north_normal_register_3_clock,tree level net,,M2,1.548,348.984,191.106,350.55,191.124,BUFx12f_ASAP7_75t_L,9,0,clkbuf_leaf_34_clock_north_normal_register_3_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay2_1_clock,delay chain link,,M4,4.716,318.489,7.44,323.229,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay1_1_clock,delay chain link,,M4,2.487,323.529,7.488,326.04,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay1_1/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay0_1_clock,delay chain link,,M2,6.156,318.204,7.74,324.378,7.758,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_2/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_3_delay0_1_clock,delay chain link,,M4,3.996,324.357,7.632,328.377,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_3_delay0_1/Y,BUFx4_ASAP7_75t_L,0.099
dvu,clock_south_port_register_3_delay2_1_clock,delay chain link,,M4,1.029,322.176,8.736,323.229,8.76,BUFx4_ASAP7_75t_L,1,0,clock_south_port_register_3_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_port_register_3_clock,first net below a root,,M2,1.008,299.34,14.796,300.366,14.814,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_port_register_3_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[3\].lane_cfg_clk,first net below a root,,M2,1.584,343.872,11.826,345.474,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_1__f_u_spine.gen_lane\[3\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,3.024,418.752,10.032,421.8,10.056,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,44.073
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.656,374.649,8.928,376.329,8.952,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.911,376.953,8.064,378.888,8.088,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,2.419
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M2,45.887,528.84,8.586,574.745,8.604,BUFx16f_ASAP7_75t_L,2,0,clock_tree11/A,BUFx16f_ASAP7_75t_L,0.103
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,29.733,499.104,8.208,528.861,8.232,BUFx16f_ASAP7_75t_L,2,0,clock_tree10/A,BUFx16f_ASAP7_75t_L,45.987
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M4,1.344,421.776,8.688,423.144,8.712,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,47.089
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M5,1.9,418.752,8.132,418.776,10.056,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,44.064
dvu,clock_tree1_clock,"H-tree, tap or feed",yes,M5,1.344,421.776,8.688,421.8,10.056,BUFx16f_ASAP7_75t_L,2,0,clock_tree1/Y,BUFx16f_ASAP7_75t_L,47.088
dvu,clock_tree10_clock,"H-tree, tap or feed",yes,M4,3.456,519.408,7.728,522.888,7.752,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/A,BUFx16f_ASAP7_75t_L,45.174
dvu,clock_tree100_top_clock,"H-tree, tap or feed",yes,M4,1.137,423.84,6.912,425.001,6.936,BUFx16f_ASAP7_75t_L,4,0,clock_tree100_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M4,1.395,405.069,201.504,406.488,201.528,BUFx16f_ASAP7_75t_L,4,0,clock_north_port_register_4_delay2_1/A,BUFx4_ASAP7_75t_L,0.147
dvu,clock_north_hub_4_clock,"H-tree, tap or feed",yes,M4,3.996,398.985,201.216,403.005,201.24,BUFx16f_ASAP7_75t_L,4,0,clock_north_hub_4/Y,BUFx16f_ASAP7_75t_L,0.363
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,1.368,403.089,201.792,404.481,201.816,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,3.777
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,2.844,404.457,201.648,407.325,201.672,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,5.145
dvu,clock_north_normal_gate_4_clock,"H-tree, tap or feed",yes,M4,1.059,407.661,201.552,408.744,201.576,BUFx16f_ASAP7_75t_L,1,0,clock_north_normal_gate_4/Y,BUFx16f_ASAP7_75t_L,8.35
dvu,clknet_0_clock_north_normal_gate_4_clock,first net below a root,,M3,1.62,421.992,199.566,422.01,201.204,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_clock_north_normal_gate_4_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].entry_clk,clock gate output,,M4,1.224,405.897,194.928,407.145,194.952,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[1\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.015
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk,clock gate output,,M3,1.17,405.252,194.346,405.27,195.534,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.246
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M5,1.18,405.936,192.644,405.96,193.848,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.285
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M3,1.44,390.924,193.536,390.942,194.994,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.144
dvu,u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.188,406.368,193.77,407.574,193.788,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.629,404.16,193.296,405.813,193.32,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.027
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,1.512,421.488,193.194,421.506,194.724,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.036
dvu,clknet_0_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.584,390.528,193.2,390.552,194.808,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[0\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.048
dvu,clknet_0_u_merge.entry_clk,first net below a root,,M4,1.167,397.905,197.712,399.096,197.736,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_merge.entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.entry_clk,first net below a root,,M5,1.66,430.896,200.132,430.92,201.816,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_merge.entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M2,1.242,385.848,205.956,387.108,205.974,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[10\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M4,1.152,403.008,204.96,404.184,204.984,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[10\].entry_clk/Y,BUFx16f_ASAP7_75t_L,6.256
dvu,clknet_0_u_output_fifo.gen_entry\[10\].entry_clk,first net below a root,,M4,2.736,404.16,205.2,406.92,205.224,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[10\].entry_clk/Y,BUFx16f_ASAP7_75t_L,3.52
dvu,u_output_fifo.gen_entry\[0\].entry_clk,clock gate output,,M4,2.16,409.929,205.776,412.113,205.8,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.063
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.62,425.52,204.912,425.544,206.556,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_5_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.016
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M5,1.2,433.008,206.928,433.032,208.152,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.12
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,5.688,404.565,205.632,410.277,205.656,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[0\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.039
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,2.085,402.048,205.488,404.157,205.512,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,5.602
dvu,clknet_0_u_output_fifo.gen_entry\[0\].entry_clk,first net below a root,,M4,2.448,396.288,206.016,398.76,206.04,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[0\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.85
dvu,clknet_0_u_output_fifo.gen_entry\[11\].entry_clk,first net below a root,,M3,1.71,432.396,206.766,432.414,208.494,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[11\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[12\].entry_clk,first net below a root,,M3,1.17,428.256,207.036,428.274,208.224,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[12\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[13\].entry_clk,clock gate output,,M2,1.476,408.384,206.226,409.878,206.244,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[13\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[13\].entry_clk,first net below a root,,M4,4.803,384.045,205.536,388.872,205.56,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[13\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[14\].entry_clk,clock gate output,,M5,1.2,406.08,205.728,406.104,206.952,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[14\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.023
dvu,clknet_0_u_output_fifo.gen_entry\[14\].entry_clk,first net below a root,,M3,1.35,393.3,205.146,393.318,206.514,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_0_0_u_output_fifo.gen_entry\[14\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.09
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.104,381.072,205.152,381.096,206.28,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.296,423.744,206.352,423.768,207.672,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M5,1.008,433.392,207.456,433.416,208.488,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_6_0_u_output_fifo.gen_entry\[15\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.006
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,1.215,409.569,205.728,410.808,205.752,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[15\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.557
dvu,clknet_0_u_output_fifo.gen_entry\[15\].entry_clk,first net below a root,,M4,1.62,407.949,204.96,409.593,204.984,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[15\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[1\].entry_clk,first net below a root,,M4,1.215,409.713,206.976,410.952,207.0,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[1\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[2\].entry_clk,first net below a root,,M5,3.148,383.76,204.356,383.784,207.528,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_2_0_u_output_fifo.gen_entry\[2\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[2\].entry_clk,first net below a root,,M5,3.276,389.856,204.228,389.88,207.528,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_3_0_u_output_fifo.gen_entry\[2\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.172
dvu,u_output_fifo.gen_entry\[3\].entry_clk,clock gate output,,M3,1.281,407.52,206.226,407.538,207.525,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_output_fifo.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.3
dvu,clknet_0_u_output_fifo.gen_entry\[4\].entry_clk,first net below a root,,M4,2.145,420.816,206.208,422.985,206.232,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[4\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[4\].entry_clk,first net below a root,,M3,1.71,428.4,206.766,428.418,208.494,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_7_0_u_output_fifo.gen_entry\[4\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[5\].entry_clk,clock gate output,,M4,1.404,407.337,204.048,408.765,204.072,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[5\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_output_fifo.gen_entry\[6\].entry_clk,clock gate output,,M4,1.233,410.352,205.2,411.609,205.224,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[6\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.003
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M4,1.929,421.68,205.248,423.633,205.272,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[6\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M4,1.821,389.136,203.472,390.981,203.496,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[6\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.0
dvu,clknet_0_u_output_fifo.gen_entry\[6\].entry_clk,first net below a root,,M4,1.155,390.957,203.28,392.136,203.304,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_1_0_u_output_fifo.gen_entry\[6\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.04
dvu,u_output_fifo.gen_entry\[7\].entry_clk,clock gate output,,M5,1.248,409.248,206.256,409.272,207.528,ICGx2_ASAP7_75t_L,1,0,u_output_fifo.gen_entry\[7\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.723
dvu,clknet_0_u_output_fifo.gen_entry\[7\].entry_clk,first net below a root,,M4,1.341,408.48,205.296,409.845,205.32,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.051
dvu,clknet_0_u_output_fifo.gen_entry\[8\].entry_clk,first net below a root,,M4,1.443,410.685,205.536,412.152,205.56,BUFx16f_ASAP7_75t_L,8,0,clkbuf_0_u_output_fifo.gen_entry\[8\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.747
dvu,clknet_0_u_output_fifo.gen_entry\[9\].entry_clk,first net below a root,,M2,1.26,422.928,207.738,424.206,207.756,BUFx16f_ASAP7_75t_L,8,0,clkbuf_3_4_0_u_output_fifo.gen_entry\[9\].entry_clk/A,BUFx12f_ASAP7_75t_L,0.505
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M4,1.044,469.041,197.184,470.109,197.208,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[0\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.381
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,2.028,459.168,196.932,459.192,198.984,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.303
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,2.396,483.792,197.956,483.816,200.376,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk,first net below a root,,M5,1.508,458.16,195.168,458.184,196.7,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[1\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.234
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M3,1.905,483.66,196.851,483.678,198.774,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.45
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk,first net below a root,,M5,1.26,483.888,195.588,483.912,196.872,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[2\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.662
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,1.152,468.576,196.548,468.6,197.724,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.555
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M5,2.112,480.0,196.032,480.024,198.168,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.067
dvu,u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M2,1.656,473.292,197.046,474.966,197.064,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M3,1.125,461.52,197.091,461.538,198.234,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M5,1.152,461.424,196.8,461.448,197.976,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[4\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk,clock gate output,,M3,1.17,459.972,197.046,459.99,198.234,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.156
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M4,1.749,457.68,197.808,459.453,197.832,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_2_3__leaf_clock_north_normal_gate_4_clock,leaf level net,,M2,1.044,457.056,195.966,458.118,195.984,BUFx16f_ASAP7_75t_L,6,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.062
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk,clock gate output,,M3,1.206,457.884,196.47,457.902,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[3\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,clock gate output,,M3,1.71,458.172,195.966,458.19,197.694,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk,first net below a root,,M4,1.191,458.889,197.76,460.104,197.784,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[4\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,clock gate output,,M3,2.052,458.244,195.426,458.262,197.496,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.318
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.344,442.752,194.16,442.776,195.528,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.312
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.632,442.656,192.528,442.68,194.184,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.012
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk,first net below a root,,M5,1.196,458.208,196.036,458.232,197.256,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[5\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.141
dvu,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.008,457.272,196.236,457.29,197.262,ICGx2_ASAP7_75t_L,1,0,u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].u_entry_gate.u_icg/GCLK,ICGx2_ASAP7_75t_L,0.071
dvu,clknet_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.287,457.593,197.472,458.904,197.496,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[5\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.129
dvu,clknet_1_0__leaf_clock_north_normal_register_4_clock,leaf level net,,M4,1.479,375.801,191.808,377.304,191.832,BUFx16f_ASAP7_75t_L,9,0,clkbuf_leaf_19_clock_north_normal_register_4_clock/A,BUFx8_ASAP7_75t_L,0.0
dvu,clock_north_port_register_4_clock,"H-tree, tap or feed",yes,M4,2.703,400.497,202.032,403.224,202.056,BUFx16f_ASAP7_75t_L,1,0,clock_north_port_register_4/Y,BUFx16f_ASAP7_75t_L,0.608
dvu,clock_north_port_gate_4_clock,"H-tree, tap or feed",yes,M5,2.348,398.352,205.252,398.376,207.624,BUFx16f_ASAP7_75t_L,1,0,u_output_fifo.u_output_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.142
dvu,clknet_1_1_0_u_spine.centre_beat_clk,tree level net,,M4,1.488,435.312,7.872,436.824,7.896,BUFx12f_ASAP7_75t_L,14,0,clkbuf_leaf_17_u_spine.centre_beat_clk/A,BUFx8_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_beat_clk,first net below a root,,M2,1.26,435.312,11.646,436.59,11.664,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_spine.gen_lane\[4\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[4\].lane_cfg_clk,first net below a root,,M2,1.512,439.956,11.826,441.486,11.844,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_u_spine.gen_lane\[4\].lane_cfg_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_4_clock,"H-tree, tap or feed",,M4,2.379,421.557,8.016,423.96,8.04,BUFx16f_ASAP7_75t_L,1,0,clkbuf_0_clock_south_normal_register_4_clock/A,BUFx16f_ASAP7_75t_L,0.087
dvu,clknet_0_clock_south_port_gate_4_clock,first net below a root,,M3,1.08,301.464,12.636,301.482,13.734,BUFx16f_ASAP7_75t_L,2,0,clkbuf_1_0__f_clock_south_port_gate_4_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_skid_buffer.head_clk,first net below a root,,M4,1.143,369.321,7.392,370.488,7.416,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_u_skid_buffer.head_clk/Y,BUFx16f_ASAP7_75t_L,0.129
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,3.687,475.305,7.776,479.016,7.8,BUFx16f_ASAP7_75t_L,2,0,clock_tree101/Y,BUFx16f_ASAP7_75t_L,0.057
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M4,1.377,522.672,7.968,524.073,7.992,BUFx16f_ASAP7_75t_L,2,0,clock_tree101_top/A,BUFx16f_ASAP7_75t_L,0.135
dvu,clock_tree101_clock,"H-tree, tap or feed",yes,M3,3.276,524.376,8.136,524.394,11.43,BUFx16f_ASAP7_75t_L,2,0,u_lane5_clock_delay1/A,BUFx4_ASAP7_75t_L,0.126
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,1.725,522.72,8.256,524.469,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.045
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M5,1.404,524.928,6.852,524.952,8.28,BUFx16f_ASAP7_75t_L,3,0,clock_tree101_top/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree101_top_clock,"H-tree, tap or feed",yes,M4,4.005,525.552,7.632,529.581,7.656,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_5_delay2_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_north_normal_gate_5_delay0_1_clock,delay chain link,,M4,2.325,501.6,200.4,503.949,200.424,BUFx4_ASAP7_75t_L,1,0,clock_north_normal_gate_5_delay0_1/Y,BUFx4_ASAP7_75t_L,0.015
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.044,521.169,197.472,522.237,197.496,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.089,521.064,195.075,521.082,196.182,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_0__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.152,521.064,196.164,521.082,197.334,BUFx16f_ASAP7_75t_L,9,0,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[5\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk,clock gate output,,M3,1.98,523.764,196.506,523.782,198.504,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[0\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M5,1.116,510.768,196.548,510.792,197.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.08,510.048,196.326,510.066,197.424,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_0__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M3,1.809,534.096,195.507,534.114,197.334,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_3__f_u_merge.gen_buffer\[7\].u_buffer.gen_entry\[7\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M3,1.233,525.636,194.931,525.654,196.182,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.0
dvu,clknet_1_1__leaf_clock_north_normal_gate_5_clock,leaf level net,,M4,1.404,525.633,196.08,527.061,196.104,BUFx16f_ASAP7_75t_L,7,0,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[2\].u_entry_gate.u_icg/CLK,ICGx2_ASAP7_75t_L,0.032
dvu,u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,clock gate output,,M3,1.98,526.536,196.776,526.554,198.774,ICGx2_ASAP7_75t_L,1,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.557,525.264,196.656,526.845,196.68,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.051
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk,first net below a root,,M4,1.323,513.285,196.512,514.632,196.536,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[6\].entry_clk/A,BUFx16f_ASAP7_75t_L,0.275
dvu,clknet_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk,first net below a root,,M4,1.059,528.909,196.752,529.992,196.776,BUFx16f_ASAP7_75t_L,4,0,clkbuf_0_u_merge.gen_buffer\[6\].u_buffer.gen_entry\[7\].entry_clk/Y,BUFx16f_ASAP7_75t_L,0.051
dvu,clknet_2_3_0_clock_north_normal_register_5_clock,tree level net,,M3,1.08,530.1,194.706,530.118,195.804,BUFx12f_ASAP7_75t_L,4,0,clkbuf_4_12__f_clock_north_normal_register_5_clock/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_5_delay2_1_clock,delay chain link,,M4,1.269,523.248,8.736,524.541,8.76,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay1_1/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_5_delay0_1_clock,delay chain link,,M5,1.024,525.6,8.004,525.624,9.052,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_5_delay0_1/Y,BUFx4_ASAP7_75t_L,4.045
dvu,clock_south_normal_gate_5_delay0_4_clock,delay chain link,,M4,4.716,519.801,7.632,524.541,7.656,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_gate_5_delay0_4/Y,BUFx4_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_gate_5_clock,first net below a root,,M4,1.005,545.616,11.472,546.645,11.496,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_gate_5_clock/Y,BUFx16f_ASAP7_75t_L,0.141
dvu,clock_tree110_clock,"H-tree, tap or feed",yes,M4,2.025,674.016,8.304,676.065,8.328,BUFx16f_ASAP7_75t_L,2,0,clock_tree110/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,3.204,622.077,7.824,625.305,7.848,BUFx16f_ASAP7_75t_L,3,0,clock_tree110_top/Y,BUFx16f_ASAP7_75t_L,0.573
dvu,clock_tree110_top_clock,"H-tree, tap or feed",yes,M4,4.752,625.281,7.68,630.057,7.704,BUFx16f_ASAP7_75t_L,3,0,clock_south_normal_gate_6_delay2_1/A,BUFx4_ASAP7_75t_L,0.236
dvu,clock_south_normal_register_6_delay2_1_clock,delay chain link,,M4,4.464,620.709,7.44,625.197,7.464,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay1_1/A,BUFx4_ASAP7_75t_L,0.159
dvu,clock_south_normal_register_6_delay0_2_clock,delay chain link,,M4,4.521,625.296,7.92,629.841,7.944,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6_delay0_3/A,BUFx4_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_6_delay0_5_clock,delay chain link,,M4,5.544,625.173,7.872,630.741,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_6/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_clock_south_normal_register_6_clock,first net below a root,,M2,1.152,637.812,11.484,638.982,11.502,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_6_clock/Y,BUFx16f_ASAP7_75t_L,0.135
dvu,clknet_0_u_spine.gen_lane\[6\].lane_beat_clk,first net below a root,,M4,2.592,636.153,11.664,638.769,11.688,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_2__f_u_spine.gen_lane\[6\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clock_south_normal_register_7_delay0_1_clock,delay chain link,,M4,2.451,720.861,7.488,723.336,7.512,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_7_delay0_2/A,BUFx4_ASAP7_75t_L,0.381
dvu,clock_south_normal_register_7_delay0_6_clock,delay chain link,,M4,1.536,723.216,7.872,724.776,7.896,BUFx4_ASAP7_75t_L,1,0,clock_south_normal_register_7/A,BUFx16f_ASAP7_75t_L,1.056
dvu,clock_south_normal_register_7_clock,"H-tree, tap or feed",,M4,1.389,724.8,7.728,726.213,7.752,BUFx16f_ASAP7_75t_L,1,0,clock_south_normal_register_7/Y,BUFx16f_ASAP7_75t_L,0.105
dvu,clknet_0_clock_south_normal_register_7_clock,first net below a root,,M3,1.167,705.096,14.259,705.114,15.444,BUFx16f_ASAP7_75t_L,2,0,clkbuf_0_clock_south_normal_register_7_clock/Y,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,2.484,708.66,11.484,711.162,11.502,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,clknet_0_u_spine.gen_lane\[7\].lane_beat_clk,first net below a root,,M2,1.332,711.144,11.556,712.494,11.574,BUFx16f_ASAP7_75t_L,4,0,clkbuf_2_1__f_u_spine.gen_lane\[7\].lane_beat_clk/A,BUFx16f_ASAP7_75t_L,0.0
dvu,u_lane7_clock_delay0_clock,delay chain link,,M4,1.029,724.8,11.664,725.853,11.688,BUFx4_ASAP7_75t_L,1,0,clock_tree111_lane/A,BUFx16f_ASAP7_75t_L,0.0
