name,figure,value
ktf,bench_step_cycles,7.999
ktf,bench_step_latency,39
ktf,cell_area_um2,17182.4
ktf,core_area_um2,40422.8
ktf,die_area_um2,42214.3
ktf,excepted_endpoints,396
ktf,exceptions,7
ktf,hold_slack_ns,-0.214039
ktf,max_delays_ns,2.829
ktf,period_ns,0.943
ktf,power_mw,108.797
ktf,setup_slack_ns,-0.202486
ktf,synth_cells,103265
ktf,timed_endpoints,72746
ktf,wire_length_um,1.03023e+06
