name,figure,value
tatoosh_tsa,bench_cycles,15956
tatoosh_tsa,bench_decision_latency_cycles,60
tatoosh_tsa,bench_derotate_latency_cycles,16
tatoosh_tsa,bench_relock_symbols,218
tatoosh_tsa,bench_symbols_per_cycle,2
tatoosh_tsa,cell_area_um2,1.96314e+06
tatoosh_tsa,core_area_um2,3.76868e+06
tatoosh_tsa,die_area_um2,3.85577e+06
tatoosh_tsa,excepted_endpoints,12042
tatoosh_tsa,exceptions,18
tatoosh_tsa,hold_slack_ns,0.064231
tatoosh_tsa,max_delays_ns,8.333
tatoosh_tsa,period_ns,8.333
tatoosh_tsa,power_mw,158.618
tatoosh_tsa,setup_slack_ns,0.343491
tatoosh_tsa,synth_cells,91809
tatoosh_tsa,timed_endpoints,69863
tatoosh_tsa,wire_length_um,5.17106e+06
tatoosh_tsa_eco,bench_cycles,15956
tatoosh_tsa_eco,bench_decision_latency_cycles,60
tatoosh_tsa_eco,bench_derotate_latency_cycles,16
tatoosh_tsa_eco,bench_relock_symbols,218
tatoosh_tsa_eco,bench_symbols_per_cycle,2
tatoosh_tsa_eco,cell_area_um2,1.95046e+06
tatoosh_tsa_eco,core_area_um2,3.76868e+06
tatoosh_tsa_eco,die_area_um2,3.85577e+06
tatoosh_tsa_eco,excepted_endpoints,12024
tatoosh_tsa_eco,exceptions,18
tatoosh_tsa_eco,hold_slack_ns,0.075024
tatoosh_tsa_eco,max_delays_ns,8.333
tatoosh_tsa_eco,period_ns,8.333
tatoosh_tsa_eco,power_mw,156.657
tatoosh_tsa_eco,setup_slack_ns,0.29827
tatoosh_tsa_eco,synth_cells,92038
tatoosh_tsa_eco,timed_endpoints,69263
tatoosh_tsa_eco,wire_length_um,5.20119e+06
tatoosh_tsa_power,bench_cycles,15956
tatoosh_tsa_power,bench_decision_latency_cycles,60
tatoosh_tsa_power,bench_derotate_latency_cycles,16
tatoosh_tsa_power,bench_relock_symbols,218
tatoosh_tsa_power,bench_symbols_per_cycle,2
tatoosh_tsa_power,cell_area_um2,1.93935e+06
tatoosh_tsa_power,core_area_um2,3.76868e+06
tatoosh_tsa_power,die_area_um2,3.85577e+06
tatoosh_tsa_power,excepted_endpoints,12026
tatoosh_tsa_power,exceptions,18
tatoosh_tsa_power,hold_slack_ns,0.070578
tatoosh_tsa_power,max_delays_ns,8.333
tatoosh_tsa_power,period_ns,8.333
tatoosh_tsa_power,power_mw,156.335
tatoosh_tsa_power,setup_slack_ns,0.296588
tatoosh_tsa_power,synth_cells,92038
tatoosh_tsa_power,timed_endpoints,69264
tatoosh_tsa_power,wire_length_um,5.20152e+06
