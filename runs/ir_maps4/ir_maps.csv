# Written by flow/angora_aut/ir_summary.tcl for run A4-4 at 1.25 times the peak workload's power and 0.70 V; do not edit
placement,instance,bump_offset_um,rail,worst_pct,worst_mv,tile_part_pct,top_part_pct,worst_cell,x_um,y_um,tile_worst_pct,top_worst_pct,result
0,tiles[0].rotation_tile,0.000,VDD,1.368,9.58,0.234,1.134,clock_leaf_5,6.156,59.130,0.312,1.156,pass
0,tiles[0].rotation_tile,0.000,VSS,1.104,7.73,0.313,0.791,clock_driver_71,75.276,59.400,0.313,0.846,pass
1,tiles[1].rotation_tile,31.328,VDD,1.042,7.29,0.312,0.730,clock_driver_71,206.604,59.130,0.312,0.808,pass
1,tiles[1].rotation_tile,31.328,VSS,1.025,7.17,0.296,0.729,clock_driver_17,185.652,58.320,0.313,0.766,pass
2,tiles[2].rotation_tile,62.656,VDD,1.055,7.39,0.312,0.743,clock_driver_71,337.932,59.130,0.312,0.783,pass
2,tiles[2].rotation_tile,62.656,VSS,0.971,6.80,0.269,0.702,hold9139,281.475,58.320,0.313,0.719,pass
3,tiles[3].rotation_tile,93.984,VDD,0.996,6.97,0.266,0.730,hold5413,412.803,58.590,0.312,0.771,pass
3,tiles[3].rotation_tile,93.984,VSS,1.077,7.54,0.313,0.764,clock_driver_71,469.260,59.400,0.313,0.794,pass
4,tiles[4].rotation_tile,25.312,VDD,0.972,6.80,0.299,0.672,networks[2].link.row_q[402]$_DFF_P_,601.533,59.130,0.312,0.788,pass
4,tiles[4].rotation_tile,25.312,VSS,1.032,7.22,0.296,0.736,clock_driver_17,579.636,58.320,0.313,0.755,pass
5,tiles[5].rotation_tile,56.640,VDD,1.091,7.63,0.312,0.778,clock_driver_71,731.916,59.130,0.312,0.790,pass
5,tiles[5].rotation_tile,56.640,VSS,0.979,6.85,0.269,0.709,hold9139,675.459,58.320,0.313,0.728,pass
6,tiles[6].rotation_tile,87.968,VDD,0.978,6.84,0.266,0.712,hold5413,806.787,58.590,0.312,0.779,pass
6,tiles[6].rotation_tile,87.968,VSS,1.032,7.22,0.313,0.719,clock_driver_71,863.244,59.400,0.313,0.774,pass
7,tiles[7].rotation_tile,19.296,VDD,1.255,8.78,0.203,1.051,clock_leaf_70,1044.414,60.210,0.312,1.065,pass
7,tiles[7].rotation_tile,19.296,VSS,1.047,7.33,0.296,0.751,clock_driver_17,973.620,58.320,0.313,0.827,pass
