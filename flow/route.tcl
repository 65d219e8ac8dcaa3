source [file join [file dirname [info script]] corners.tcl]

# The constraints are read after the tree from here on, so the port budgets follow its mean arrival.
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_stage shift
    set_propagated_clock [all_clocks]

    # The partition routes on M2 to M5, and M1 only inside the cells; M5 also carries the power straps,
    # and the edge pins sit on M3 and M4, clear of them.
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

    # global route
    # Without -allow_congestion an overflow stops the stage, so detailed routing never starts on one.
    global_route -congestion_report_file $build/congestion.rpt
    estimate_parasitics -global_routing
    report_corners $build/groute_before_repair.txt

    # repair on global routes
    repair_design
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement -verbose
    global_route -congestion_report_file $build/congestion.rpt
    estimate_parasitics -global_routing

    # antennas
    # The kit's technology LEF states no antenna rules, so the check finds none; detailed routing
    # cures on its own what a rule would find.
    check_antennas -report_file $build/groute_antenna.txt

    # gate before detailed routing
    # A clock that misses setup by more than 2% of its period at global route is not worth a detailed route.
    report_corners $build/groute_timing.txt
    foreach line [lrange [split [string trim [exec cat $build/groute_timing.txt]] \n] 1 end] {
        lassign $line clock corner check wns
        if {$check ne "setup" || $wns eq ""} continue
        set period [get_property [get_clocks $clock] period]
        if {$wns < -0.02 * $period} { error "$clock misses setup by [expr {-$wns}] ps at $corner on global routes" }
    }
    report_design_area > $build/groute_area.txt
    global_connect

    write_guides $build/groute.guide
    save_stage groute
} else {
    load_stage groute
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
    read_guides $build/groute.guide

    # detailed route
    lassign [split $::env(ROUTING_LAYERS) -] bottom top
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

    check_antennas -report_file $build/route_antenna.txt

    save_stage route
}
