name,figure,value
angora_aut,bench_cycles,8216
angora_aut,bench_latency_cycles,4
angora_aut,bench_networks,3
angora_aut,bench_rows_per_cycle,2.99963
angora_aut,cell_area_um2,3826.71
angora_aut,core_area_um2,65071.6
angora_aut,die_area_um2,67314.7
angora_aut,excepted_endpoints,4
angora_aut,exceptions,7
angora_aut,hold_slack_ns,0.008161
angora_aut,max_delays_ns,5.47
angora_aut,period_ns,0.943
angora_aut,power_mw,159.697
angora_aut,rows_per_network_cycle,0.999877
angora_aut,setup_slack_ns,0.008566
angora_aut,synth_cells,8364
angora_aut,timed_endpoints,48060
angora_aut,wire_length_um,249606
angora_aut4,bench_cycles,8216
angora_aut4,bench_latency_cycles,4
angora_aut4,bench_networks,4
angora_aut4,bench_rows_per_cycle,3.99951
angora_aut4,cell_area_um2,4628.32
angora_aut4,core_area_um2,71337.5
angora_aut4,die_area_um2,73753.8
angora_aut4,excepted_endpoints,4
angora_aut4,exceptions,7
angora_aut4,hold_slack_ns,0.003857
angora_aut4,max_delays_ns,5.47
angora_aut4,period_ns,0.943
angora_aut4,power_mw,200.36
angora_aut4,rows_per_network_cycle,0.999877
angora_aut4,setup_slack_ns,0.005468
angora_aut4,synth_cells,8692
angora_aut4,timed_endpoints,55564
angora_aut4,wire_length_um,298717
angora_tile,bench_cycles,8210
angora_tile,bench_latency_cycles,3
angora_tile,bench_networks,3
angora_tile,bench_rows_per_cycle,2.99963
angora_tile,cell_area_um2,3114.74
angora_tile,core_area_um2,5160.97
angora_tile,die_area_um2,5505.99
angora_tile,excepted_endpoints,0
angora_tile,exceptions,1
angora_tile,hold_slack_ns,0.005838
angora_tile,period_ns,0.943
angora_tile,power_mw,16.4216
angora_tile,rows_per_network_cycle,0.999877
angora_tile,setup_slack_ns,0.008956
angora_tile,synth_cells,21244
angora_tile,timed_endpoints,18889
angora_tile,wire_length_um,161739
angora_tile4,bench_cycles,8210
angora_tile4,bench_latency_cycles,3
angora_tile4,bench_networks,4
angora_tile4,bench_rows_per_cycle,3.99951
angora_tile4,cell_area_um2,3746.35
angora_tile4,core_area_um2,6349.3
angora_tile4,die_area_um2,6731.29
angora_tile4,excepted_endpoints,0
angora_tile4,exceptions,1
angora_tile4,hold_slack_ns,0.002191
angora_tile4,period_ns,0.943
angora_tile4,power_mw,20.7799
angora_tile4,rows_per_network_cycle,0.999877
angora_tile4,setup_slack_ns,0.014551
angora_tile4,synth_cells,26696
angora_tile4,timed_endpoints,22207
angora_tile4,wire_length_um,218032
