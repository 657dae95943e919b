name,figure,value
ftu,bench_desc_per_kcycle,1000
ftu,bench_new_flows_desc_per_kcycle,1000
ftu,bench_new_flows_sampled_desc_per_kcycle,1000
ftu,bench_slow_new_flows_desc_per_kcycle,1000
ftu,bench_slow_new_flows_sampled_desc_per_kcycle,1000
ftu,bench_syn_only_desc_per_kcycle,1000
ftu,bench_uniform_desc_per_kcycle,1000
ftu,cell_area_um2,17219.4
ftu,core_area_um2,56461.4
ftu,die_area_um2,56461.4
ftu,excepted_endpoints,69913
ftu,exceptions,60
ftu,hold_slack_ns,0.008189
ftu,max_delays_ns,25.8483
ftu,period_ns,0.7407
ftu,power_mw,113.957
ftu,setup_slack_ns,0.033678
ftu,synth_cells,89953
ftu,timed_endpoints,178362
ftu,wire_length_um,924925
ftu_eco,bench_desc_per_kcycle,1000
ftu_eco,bench_syn_only_desc_per_kcycle,1000
ftu_eco,cell_area_um2,16453.6
ftu_eco,core_area_um2,56461.4
ftu_eco,die_area_um2,56461.4
ftu_eco,excepted_endpoints,77937
ftu_eco,exceptions,60
ftu_eco,hold_slack_ns,0.00741
ftu_eco,max_delays_ns,25.8483
ftu_eco,period_ns,0.7407
ftu_eco,power_mw,111.166
ftu_eco,setup_slack_ns,0.025318
ftu_eco,synth_cells,85124
ftu_eco,timed_endpoints,170459
ftu_eco,wire_length_um,894469
