name,figure,value
ftu,bench_desc_per_kcycle,1000
ftu,cell_area_um2,16453.6
ftu,core_area_um2,56461.4
ftu,die_area_um2,56461.4
ftu,excepted_endpoints,77931
ftu,exceptions,60
ftu,hold_slack_ns,0.00741
ftu,max_delays_ns,25.8483
ftu,period_ns,0.7407
ftu,power_mw,109.697
ftu,setup_slack_ns,0.026443
ftu,synth_cells,85343
ftu,timed_endpoints,170452
ftu,wire_length_um,894066
