# Written by flow/angora_aut/ir_summary.tcl for run A17 at 1.25 times the peak workload's power and 0.70 V; do not edit
placement,instance,bump_offset_um,rail,worst_pct,worst_mv,tile_part_pct,top_part_pct,worst_cell,x_um,y_um,tile_worst_pct,top_worst_pct,result
0,tiles[0].rotation_tile,0.000,VDD,1.237,8.66,0.212,1.025,clock_leaf_3,7.218,60.750,0.288,1.043,pass
0,tiles[0].rotation_tile,0.000,VSS,1.001,7.00,0.267,0.734,clock_driver_53,69.318,61.020,0.274,0.756,pass
1,tiles[1].rotation_tile,21.248,VDD,0.899,6.29,0.212,0.687,clock_leaf_33,214.272,58.590,0.288,0.707,pass
1,tiles[1].rotation_tile,21.248,VSS,0.953,6.67,0.267,0.686,clock_driver_53,190.566,61.020,0.274,0.714,pass
2,tiles[2].rotation_tile,42.496,VDD,1.019,7.14,0.287,0.732,clock_driver_53,311.814,61.290,0.288,0.774,pass
2,tiles[2].rotation_tile,42.496,VSS,0.965,6.75,0.274,0.691,clock_driver_17,284.382,61.560,0.274,0.710,pass
3,tiles[3].rotation_tile,63.744,VDD,1.020,7.14,0.287,0.733,clock_driver_53,433.062,61.290,0.288,0.748,pass
3,tiles[3].rotation_tile,63.744,VSS,0.857,6.00,0.230,0.626,clock_leaf_37,389.376,58.860,0.274,0.647,pass
4,tiles[4].rotation_tile,84.992,VDD,1.023,7.16,0.286,0.737,clock_leaf_21,516.294,60.750,0.288,0.752,pass
4,tiles[4].rotation_tile,84.992,VSS,0.936,6.55,0.245,0.691,clock_leaf_32,569.808,59.940,0.274,0.706,pass
5,tiles[5].rotation_tile,6.240,VDD,0.940,6.58,0.286,0.654,clock_leaf_21,637.542,60.750,0.288,0.688,pass
5,tiles[5].rotation_tile,6.240,VSS,0.976,6.83,0.267,0.709,clock_driver_53,675.558,61.020,0.274,0.722,pass
6,tiles[6].rotation_tile,27.488,VDD,0.907,6.35,0.212,0.695,clock_leaf_33,820.512,58.590,0.288,0.719,pass
6,tiles[6].rotation_tile,27.488,VSS,0.957,6.70,0.274,0.683,clock_driver_17,769.374,61.560,0.274,0.700,pass
7,tiles[7].rotation_tile,48.736,VDD,1.569,10.98,0.222,1.347,clock_leaf_49,956.178,59.130,0.288,1.388,pass
7,tiles[7].rotation_tile,48.736,VSS,1.187,8.31,0.188,0.999,clock_leaf_70,961.146,22.680,0.274,1.004,pass
