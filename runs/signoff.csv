name,figure,value
ftu,bench_desc_per_kcycle,1000
ftu,cell_area_um2,16308.9
ftu,core_area_um2,56461.4
ftu,die_area_um2,56461.4
ftu,excepted_endpoints,77935
ftu,exceptions,60
ftu,hold_slack_ns,0.006176
ftu,max_delays_ns,25.8483
ftu,period_ns,0.7407
ftu,power_mw,161.296
ftu,setup_slack_ns,0.008426
ftu,synth_cells,85474
ftu,timed_endpoints,170390
ftu,wire_length_um,894088
