# read after cap_lane_func.sdc, for release 1.2

# lane to core
# restart flag of the lane counts
crossing [get_clocks lane_fclk] [get_cells {u_front.u_restart_sync.stage1*}]
