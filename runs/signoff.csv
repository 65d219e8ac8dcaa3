name,figure,value
cap_lane,bench_export_rate_pct,97
cap_lane,cell_area_um2,3104.96
cap_lane,core_area_um2,5191.88
cap_lane,die_area_um2,5191.88
cap_lane,excepted_endpoints,944
cap_lane,exceptions,32
cap_lane,hold_slack_ns,0.008135
cap_lane,max_delays_ns,2.941
cap_lane,period_ns,0.941
cap_lane,power_mw,5.40549
cap_lane,setup_slack_ns,0.069724
cap_lane,synth_cells,15048
cap_lane,timed_endpoints,19868
cap_lane,wire_length_um,104604
cap_lane_eco1,cell_area_um2,3107.25
cap_lane_eco1,core_area_um2,5191.88
cap_lane_eco1,die_area_um2,5191.88
cap_lane_eco1,excepted_endpoints,944
cap_lane_eco1,exceptions,32
cap_lane_eco1,hold_slack_ns,0.008135
cap_lane_eco1,max_delays_ns,2.941
cap_lane_eco1,period_ns,0.941
cap_lane_eco1,power_mw,5.16021
cap_lane_eco1,setup_slack_ns,0.068364
cap_lane_eco1,synth_cells,15654
cap_lane_eco1,timed_endpoints,19880
cap_lane_eco1,wire_length_um,104825
cap_lane_eco2,cell_area_um2,3107.89
cap_lane_eco2,core_area_um2,5191.88
cap_lane_eco2,die_area_um2,5191.88
cap_lane_eco2,excepted_endpoints,947
cap_lane_eco2,exceptions,34
cap_lane_eco2,hold_slack_ns,0.008135
cap_lane_eco2,max_delays_ns,2.941
cap_lane_eco2,period_ns,0.941
cap_lane_eco2,power_mw,5.22744
cap_lane_eco2,setup_slack_ns,0.069566
cap_lane_eco2,synth_cells,15571
cap_lane_eco2,timed_endpoints,19887
cap_lane_eco2,wire_length_um,104806
cap_lane_eco3,cell_area_um2,3108.97
cap_lane_eco3,core_area_um2,5191.88
cap_lane_eco3,die_area_um2,5191.88
cap_lane_eco3,excepted_endpoints,947
cap_lane_eco3,exceptions,34
cap_lane_eco3,hold_slack_ns,0.008135
cap_lane_eco3,max_delays_ns,2.941
cap_lane_eco3,period_ns,0.941
cap_lane_eco3,power_mw,5.22775
cap_lane_eco3,setup_slack_ns,0.065143
cap_lane_eco3,synth_cells,15550
cap_lane_eco3,timed_endpoints,19887
cap_lane_eco3,wire_length_um,104987
dojran_cap,bench_export_rate_pct,97
dojran_cap,cell_area_um2,10082.4
dojran_cap,core_area_um2,190669
dojran_cap,die_area_um2,195241
dojran_cap,excepted_endpoints,52
dojran_cap,exceptions,12
dojran_cap,hold_slack_ns,0.012265
dojran_cap,max_delays_ns,2.941
dojran_cap,period_ns,0.941
dojran_cap,power_mw,223.926
dojran_cap,setup_slack_ns,0.012302
dojran_cap,synth_cells,44481
dojran_cap,timed_endpoints,57938
dojran_cap,wire_length_um,2.32684e+06
dojran_cap_eco1,bench_export_rate_pct,97
dojran_cap_eco1,cell_area_um2,10082.4
dojran_cap_eco1,core_area_um2,190669
dojran_cap_eco1,die_area_um2,195241
dojran_cap_eco1,excepted_endpoints,52
dojran_cap_eco1,exceptions,12
dojran_cap_eco1,hold_slack_ns,0.012265
dojran_cap_eco1,max_delays_ns,2.941
dojran_cap_eco1,period_ns,0.941
dojran_cap_eco1,power_mw,221.964
dojran_cap_eco1,setup_slack_ns,0.012302
dojran_cap_eco1,synth_cells,44481
dojran_cap_eco1,timed_endpoints,57938
dojran_cap_eco1,wire_length_um,2.32684e+06
dojran_cap_eco2,bench_export_rate_pct,97
dojran_cap_eco2,cell_area_um2,10082.4
dojran_cap_eco2,core_area_um2,190669
dojran_cap_eco2,die_area_um2,195241
dojran_cap_eco2,excepted_endpoints,52
dojran_cap_eco2,exceptions,12
dojran_cap_eco2,hold_slack_ns,0.012265
dojran_cap_eco2,max_delays_ns,2.941
dojran_cap_eco2,period_ns,0.941
dojran_cap_eco2,power_mw,222.502
dojran_cap_eco2,setup_slack_ns,0.012302
dojran_cap_eco2,synth_cells,44481
dojran_cap_eco2,timed_endpoints,57938
dojran_cap_eco2,wire_length_um,2.32684e+06
dojran_cap_eco3,bench_export_rate_pct,97
dojran_cap_eco3,cell_area_um2,10082.4
dojran_cap_eco3,core_area_um2,190669
dojran_cap_eco3,die_area_um2,195241
dojran_cap_eco3,excepted_endpoints,52
dojran_cap_eco3,exceptions,12
dojran_cap_eco3,hold_slack_ns,0.012265
dojran_cap_eco3,max_delays_ns,2.941
dojran_cap_eco3,period_ns,0.941
dojran_cap_eco3,power_mw,222.504
dojran_cap_eco3,setup_slack_ns,0.012302
dojran_cap_eco3,synth_cells,44481
dojran_cap_eco3,timed_endpoints,57938
dojran_cap_eco3,wire_length_um,2.32684e+06
