# Written by flow/angora_aut/ir_summary.tcl for run A4-14 at 1.25 times the peak workload's power and 0.70 V; do not edit
placement,instance,bump_offset_um,rail,worst_pct,worst_mv,tile_part_pct,top_part_pct,worst_cell,x_um,y_um,tile_worst_pct,top_worst_pct,result
0,tiles[0].rotation_tile,0.000,VDD,1.352,9.46,0.213,1.139,clock_leaf_5,6.210,58.050,0.293,1.167,pass
0,tiles[0].rotation_tile,0.000,VSS,1.068,7.47,0.304,0.764,clock_driver_71,75.816,56.160,0.304,0.824,pass
1,tiles[1].rotation_tile,31.328,VDD,0.996,6.97,0.277,0.718,clock_driver_71,207.144,56.430,0.293,0.800,pass
1,tiles[1].rotation_tile,31.328,VSS,0.972,6.80,0.257,0.715,clock_driver_17,186.408,56.160,0.304,0.771,pass
2,tiles[2].rotation_tile,62.656,VDD,1.001,7.00,0.277,0.723,clock_driver_71,338.472,56.430,0.293,0.769,pass
2,tiles[2].rotation_tile,62.656,VSS,0.977,6.84,0.294,0.684,clock_leaf_55,279.126,54.000,0.304,0.721,pass
3,tiles[3].rotation_tile,93.984,VDD,1.031,7.22,0.293,0.738,clock_leaf_20,416.340,54.810,0.293,0.781,pass
3,tiles[3].rotation_tile,93.984,VSS,1.044,7.31,0.304,0.741,clock_driver_71,469.800,56.160,0.304,0.779,pass
4,tiles[4].rotation_tile,25.312,VDD,0.966,6.76,0.200,0.766,clock_leaf_60,626.346,59.670,0.293,0.784,pass
4,tiles[4].rotation_tile,25.312,VSS,0.980,6.86,0.290,0.690,clock_driver_35,590.166,56.160,0.304,0.753,pass
5,tiles[5].rotation_tile,56.640,VDD,1.034,7.24,0.277,0.757,clock_driver_71,732.456,56.430,0.293,0.762,pass
5,tiles[5].rotation_tile,56.640,VSS,0.980,6.86,0.294,0.686,clock_leaf_55,673.110,54.000,0.304,0.738,pass
6,tiles[6].rotation_tile,87.968,VDD,1.020,7.14,0.293,0.727,clock_leaf_20,810.324,54.810,0.293,0.788,pass
6,tiles[6].rotation_tile,87.968,VSS,1.004,7.03,0.304,0.700,clock_driver_71,863.784,56.160,0.304,0.766,pass
7,tiles[7].rotation_tile,19.296,VDD,1.285,8.99,0.242,1.043,clock_leaf_69,1038.906,59.130,0.293,1.076,pass
7,tiles[7].rotation_tile,19.296,VSS,1.021,7.15,0.290,0.731,clock_driver_35,984.150,56.160,0.304,0.830,pass
