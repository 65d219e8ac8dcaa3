if {$::env(LEVEL) eq "dojran_cap"} {
    source [file join [file dirname [info script]] corners_dojran_cap.tcl]
} else {
    source [file join [file dirname [info script]] corners.tcl]
}

# hold in shift mode
# Shift mode clocks every register from scan_clk, the lane registers through the lane mux, and times
# ports against the mean arrival of both groups, so it has hold paths that the functional constraints
# do not (lane_rst_n into the lane reset synchroniser, for one). They are padded here, from the
# shift constraints, before routing; the functional repair on global routes follows.
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
load_stage cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $build/shift_before.txt

repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners $build/shift_timing.txt
save_stage shift
