name,figure,value
ska,bench_cycles_per_group,8
ska,bench_group_latency_cycles,7
ska,bench_instep16_records_per_cycle,4
ska,bench_instep24_records_per_cycle,3.9799
ska,bench_instep32_records_per_cycle,3.192
ska,bench_interleave16_records_per_cycle,4
ska,bench_interleave32_records_per_cycle,3.2303
ska,bench_keymix_lane40_records_per_cycle,3.974
ska,bench_keymix_lane48_records_per_cycle,3.561
ska,bench_keymix_lane56_records_per_cycle,1.26
ska,bench_keymix_lane64_records_per_cycle,0.714
ska,bench_keymix_lane96_records_per_cycle,0.32
ska,bench_keymix_quad40_records_per_cycle,4
ska,bench_keymix_quad48_records_per_cycle,3.93
ska,bench_keymix_quad56_records_per_cycle,3.812
ska,bench_keymix_quad64_records_per_cycle,3.202
ska,bench_keymix_quad96_records_per_cycle,1.475
ska,bench_records_per_cycle,4
ska,cell_area_um2,18163.7
ska,core_area_um2,48977.6
ska,die_area_um2,51426.1
ska,excepted_endpoints,352
ska,exceptions,10
ska,hold_slack_ns,0.004825
ska,max_delays_ns,1.176
ska,period_ns,1.176
ska,power_mw,116.485
ska,setup_slack_ns,0.008208
ska,synth_cells,112344
ska,timed_endpoints,84910
ska,wire_length_um,1.5995e+06
