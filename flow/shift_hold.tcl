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

# scan inputs of the partition
# Flat timing of the top read the chains' entry into the partitions about 22 ps worse than the top did
# through this partition's view (run 28: -1.7 ps at FF into u_parser.word_data[19]), so the partition keeps
# 25 ps more hold on its scan inputs than their budget asks. They reach only the first flop of each chain.
if {$level eq "cap_lane"} {
    foreach port [get_ports {scan_in[*]}] {
        set reached [get_fanout -from $port -endpoints_only -only_cells]
        set outside [expr {[reaches $::lane_names $reached] ? $::lane_outside : $::core_outside}]
        set_input_delay {*}$outside -min -25 -add_delay $port
    }
}

repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners $build/shift_timing.txt
save_stage shift
