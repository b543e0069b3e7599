name,figure,value
kfa_chip,bench_epoch_cycles,27549
kfa_chip,bench_mbist_cycles,5196
kfa_chip,bench_recurrence_cycles,13
kfa_chip,bench_workload_cycles,42477
kfa_chip,cell_area_um2,1.11351e+06
kfa_chip,core_area_um2,3.72687e+06
kfa_chip,die_area_um2,7.072e+06
kfa_chip,excepted_endpoints,1459
kfa_chip,exceptions,23
kfa_chip,hold_slack_ns,0.050369
kfa_chip,max_delays_ns,8.68
kfa_chip,period_ns,8.68
kfa_chip,power_mw,53.4737
kfa_chip,setup_slack_ns,0.055369
kfa_chip,synth_cells,56140
kfa_chip,timed_endpoints,70657
kfa_chip,wire_length_um,4.24134e+06
