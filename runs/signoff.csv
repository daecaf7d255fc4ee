name,figure,value
guadiana_ioc,bench_drain_walk_cycles,128
guadiana_ioc,bench_hit_lines_per_kcycle,1000
guadiana_ioc,bench_load_hit_cycles,5
guadiana_ioc,cell_area_um2,10125.9
guadiana_ioc,core_area_um2,41537.8
guadiana_ioc,die_area_um2,43350
guadiana_ioc,excepted_endpoints,1536
guadiana_ioc,exceptions,14
guadiana_ioc,hold_slack_ns,0.007635
guadiana_ioc,max_delays_ns,1
guadiana_ioc,period_ns,1.14286
guadiana_ioc,power_mw,79.1103
guadiana_ioc,setup_slack_ns,0.052194
guadiana_ioc,synth_cells,50300
guadiana_ioc,timed_endpoints,55388
guadiana_ioc,wire_length_um,966904
guadiana_ioc_eco,bench_drain_walk_cycles,128
guadiana_ioc_eco,bench_hit_lines_per_kcycle,1000
guadiana_ioc_eco,bench_load_hit_cycles,5
guadiana_ioc_eco,cell_area_um2,10195.8
guadiana_ioc_eco,core_area_um2,41537.8
guadiana_ioc_eco,die_area_um2,43350
guadiana_ioc_eco,excepted_endpoints,1536
guadiana_ioc_eco,exceptions,14
guadiana_ioc_eco,hold_slack_ns,0.008092
guadiana_ioc_eco,max_delays_ns,1
guadiana_ioc_eco,period_ns,1.14286
guadiana_ioc_eco,power_mw,79.2017
guadiana_ioc_eco,setup_slack_ns,0.024187
guadiana_ioc_eco,synth_cells,50300
guadiana_ioc_eco,timed_endpoints,55388
guadiana_ioc_eco,wire_length_um,967329
guadiana_ioc_low_power,bench_drain_walk_cycles,128
guadiana_ioc_low_power,bench_hit_lines_per_kcycle,1000
guadiana_ioc_low_power,bench_load_hit_cycles,5
guadiana_ioc_low_power,cell_area_um2,10547.1
guadiana_ioc_low_power,cell_power_mw,9.32938
guadiana_ioc_low_power,core_area_um2,41537.8
guadiana_ioc_low_power,die_area_um2,43350
guadiana_ioc_low_power,excepted_endpoints,26984
guadiana_ioc_low_power,exceptions,15
guadiana_ioc_low_power,hold_slack_ns,0.004365
guadiana_ioc_low_power,max_delays_ns,1
guadiana_ioc_low_power,period_ns,1.14286
guadiana_ioc_low_power,power_mw,60.0086
guadiana_ioc_low_power,setup_slack_ns,0.063636
guadiana_ioc_low_power,synth_cells,50060
guadiana_ioc_low_power,timed_endpoints,68242
guadiana_ioc_low_power,wire_length_um,963406
guadiana_ioc_way_disable,bench_drain_walk_cycles,128
guadiana_ioc_way_disable,bench_hit_lines_per_kcycle,1000
guadiana_ioc_way_disable,bench_load_hit_cycles,5
guadiana_ioc_way_disable,cell_area_um2,10201.8
guadiana_ioc_way_disable,core_area_um2,41537.8
guadiana_ioc_way_disable,die_area_um2,43350
guadiana_ioc_way_disable,excepted_endpoints,26810
guadiana_ioc_way_disable,exceptions,15
guadiana_ioc_way_disable,hold_slack_ns,0.008092
guadiana_ioc_way_disable,max_delays_ns,1
guadiana_ioc_way_disable,period_ns,1.14286
guadiana_ioc_way_disable,power_mw,79.2123
guadiana_ioc_way_disable,setup_slack_ns,0.028917
guadiana_ioc_way_disable,synth_cells,51020
guadiana_ioc_way_disable,timed_endpoints,68033
guadiana_ioc_way_disable,wire_length_um,968636
