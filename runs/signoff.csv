name,figure,value
cap_lane,cell_area_um2,3579.61
cap_lane,core_area_um2,6004.63
cap_lane,die_area_um2,6004.63
cap_lane,excepted_endpoints,947
cap_lane,exceptions,34
cap_lane,hold_slack_ns,0.008806
cap_lane,max_delays_ns,2.941
cap_lane,period_ns,0.941
cap_lane,power_mw,6.15547
cap_lane,setup_slack_ns,0.051967
cap_lane,synth_cells,17929
cap_lane,timed_endpoints,21875
cap_lane,wire_length_um,124131
dojran_cap,bench_export_rate_pct,97
dojran_cap,cell_area_um2,10432.6
dojran_cap,core_area_um2,204125
dojran_cap,die_area_um2,208831
dojran_cap,excepted_endpoints,52
dojran_cap,exceptions,12
dojran_cap,hold_slack_ns,0.006004
dojran_cap,max_delays_ns,2.941
dojran_cap,period_ns,0.941
dojran_cap,power_mw,230.287
dojran_cap,setup_slack_ns,0.003258
dojran_cap,synth_cells,47424
dojran_cap,timed_endpoints,58402
dojran_cap,wire_length_um,2.57339e+06
