name,figure,value
ktf,bench_step_cycles,8
ktf,bench_step_latency,39
ktf,cell_area_um2,18003.4
ktf,core_area_um2,41493.5
ktf,die_area_um2,43308.4
ktf,excepted_endpoints,35
ktf,exceptions,9
ktf,hold_slack_ns,0.002487
ktf,max_delays_ns,2.829
ktf,period_ns,0.943
ktf,power_mw,107.696
ktf,setup_slack_ns,-0.027354
ktf,synth_cells,115104
ktf,timed_endpoints,74098
ktf,wire_length_um,941621
