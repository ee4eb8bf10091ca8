name,figure,value
ktf,bench_step_cycles,8
ktf,bench_step_latency,39
ktf,cell_area_um2,18293.7
ktf,core_area_um2,41493.5
ktf,die_area_um2,43308.4
ktf,excepted_endpoints,35
ktf,exceptions,9
ktf,hold_slack_ns,0.002986
ktf,max_delays_ns,2.829
ktf,period_ns,0.943
ktf,power_mw,108.499
ktf,setup_slack_ns,-0.222219
ktf,synth_cells,116370
ktf,timed_endpoints,74108
ktf,wire_length_um,998490
