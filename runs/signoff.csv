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
