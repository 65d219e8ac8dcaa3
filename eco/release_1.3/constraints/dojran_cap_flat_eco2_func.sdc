# release 1.2: the flat constraints with the partition's new crossing
source [file join [file dirname [info script]] dojran_cap_flat_func.sdc]

# restart flag of each lane's counts
for {set lane 0} {$lane < 8} {incr lane} {
    lane_crossing [get_clocks lane_fclk_$lane] [get_cells u_lane$lane/u_front.u_restart_sync.stage1*]
}
