name,figure,value
ktf,bench_step_cycles,7.999
ktf,bench_step_latency,39
ktf,cell_area_um2,17012.6
ktf,core_area_um2,41493.5
ktf,die_area_um2,43308.4
ktf,excepted_endpoints,28
ktf,exceptions,7
ktf,hold_slack_ns,-0.010456
ktf,max_delays_ns,2.829
ktf,period_ns,0.943
ktf,power_mw,106.411
ktf,setup_slack_ns,-0.0236
ktf,synth_cells,104269
ktf,timed_endpoints,72254
ktf,wire_length_um,883364
