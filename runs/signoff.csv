name,figure,value
cap_lane,cell_area_um2,3390.21
cap_lane,core_area_um2,5696.7
cap_lane,die_area_um2,5696.7
cap_lane,excepted_endpoints,949
cap_lane,exceptions,34
cap_lane,hold_slack_ns,0.009481
cap_lane,max_delays_ns,2.941
cap_lane,period_ns,0.941
cap_lane,power_mw,6.13747
cap_lane,setup_slack_ns,0.040746
cap_lane,synth_cells,17200
cap_lane,timed_endpoints,21916
cap_lane,wire_length_um,125236
dojran_cap,bench_export_rate_pct,97
dojran_cap,cell_area_um2,10700
dojran_cap,core_area_um2,199347
dojran_cap,die_area_um2,204028
dojran_cap,excepted_endpoints,52
dojran_cap,exceptions,12
dojran_cap,hold_slack_ns,0.006389
dojran_cap,max_delays_ns,2.941
dojran_cap,period_ns,0.941
dojran_cap,power_mw,230.24
dojran_cap,setup_slack_ns,0.010819
dojran_cap,synth_cells,47424
dojran_cap,timed_endpoints,58402
dojran_cap,wire_length_um,2.63543e+06
