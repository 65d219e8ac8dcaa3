name,figure,value
cap_lane,bench_export_rate_pct,97
cap_lane,cell_area_um2,3202.31
cap_lane,core_area_um2,5178.82
cap_lane,die_area_um2,5178.82
cap_lane,excepted_endpoints,920
cap_lane,exceptions,28
cap_lane,hold_slack_ns,0.008555
cap_lane,max_delays_ns,2.941
cap_lane,period_ns,0.941
cap_lane,power_mw,5.30158
cap_lane,setup_slack_ns,0.039583
cap_lane,synth_cells,15934
cap_lane,timed_endpoints,19608
cap_lane,wire_length_um,114000
dojran_cap,bench_export_rate_pct,97
dojran_cap,cell_area_um2,9697.67
dojran_cap,core_area_um2,190519
dojran_cap,die_area_um2,194944
dojran_cap,excepted_endpoints,52
dojran_cap,exceptions,12
dojran_cap,hold_slack_ns,0.008642
dojran_cap,max_delays_ns,2.941
dojran_cap,period_ns,0.941
dojran_cap,power_mw,222.476
dojran_cap,setup_slack_ns,0.050793
dojran_cap,synth_cells,44481
dojran_cap,timed_endpoints,57938
dojran_cap,wire_length_um,2.29419e+06
