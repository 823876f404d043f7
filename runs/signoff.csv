name,figure,value
ska,bench_cycles_per_group,8
ska,bench_group_latency_cycles,7
ska,bench_interleave16_records_per_cycle,4
ska,bench_interleave32_records_per_cycle,3.2303
ska,bench_records_per_cycle,4
ska,cell_area_um2,17953
ska,core_area_um2,48977.6
ska,die_area_um2,51426.1
ska,excepted_endpoints,352
ska,exceptions,10
ska,hold_slack_ns,0.003274
ska,max_delays_ns,1.176
ska,period_ns,1.176
ska,power_mw,116.392
ska,setup_slack_ns,0.01283
ska,synth_cells,112839
ska,timed_endpoints,84790
ska,wire_length_um,1.6083e+06
