source [file join [file dirname [info script]] corners_dojran_cap.tcl]

# The constraints are read after the tree from here on, so the port budgets follow its mean arrival.
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

# Signals route on M2 to M7, over the partitions on M6 and M7 and over the banks on M5 to M7;
# M8 and M9 carry power alone.
lassign [split $::env(ROUTING_LAYERS) -] bottom top

if {$step eq "global"} {
    load_stage shift
    set_propagated_clock [all_clocks]
    # Clock nets keep to M4 and up, where the wires are a third to a half as resistive as on M2 and M3.
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

    # global route
    # Without -allow_congestion an overflow stops the stage, so detailed routing never starts on one.
    global_route -congestion_report_file $build/congestion.rpt
    estimate_parasitics -global_routing
    report_corners $build/groute_before_repair.txt

    # repair on global routes
    # By sizing alone: here the design repair took the routes around the macros for long wires and
    # put in 89,749 buffers, and setup repair with its cell moves placed the die anew.
    # The margin covers sign-off's extraction, which read a walker path 9.6 ps below the flow's final
    # report on the same layout.
    global_route -start_incremental
    repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_placing_again -sequence size

    # The export ports' wires are kept out of hold repair, as after the tree.
    set block [ord::get_db_block]
    set port_paths {}
    foreach port [get_ports {exp_tdata[*] exp_tkeep[*] exp_tlast exp_tvalid trig_ready}] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        while {$net ne "NULL"} {
            lappend port_paths $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    foreach net $port_paths { $net setDoNotTouch 1 }
    repair_timing -hold -hold_margin 10 -skip_placing_again
    foreach net $port_paths { $net setDoNotTouch 0 }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/congestion.rpt
    estimate_parasitics -global_routing

    # antennas
    # The kit's technology LEF states no antenna rules, so the check finds none and the repair,
    # which needs a diode cell that the kit does not have, runs only on a finding.
    check_antennas -report_file $build/groute_antenna.txt
    if {[file size $build/groute_antenna.txt] > 0 && [regexp -line {violat} [exec cat $build/groute_antenna.txt]]} {
        repair_antennas
        check_antennas -report_file $build/groute_antenna.txt
    }

    # gate before detailed routing
    # A clock that misses setup by more than 2% of its period at global route is named here, and the
    # stage is judged from this report before detailed routing starts.
    report_corners $build/groute_timing.txt
    foreach line [lrange [split [string trim [exec cat $build/groute_timing.txt]] \n] 1 end] {
        lassign $line clock corner check wns
        if {$check ne "setup" || $wns eq ""} continue
        set period [get_property [get_clocks $clock] period]
        if {$wns < -0.02 * $period} { puts "GATE: $clock misses setup by [expr {-$wns}] ps at $corner on global routes" }
    }
    report_clock_latency -corner SS -digits 1 > $build/groute_latency.txt
    report_design_area > $build/groute_area.txt
    global_connect

    write_guides $build/groute.guide
    save_stage groute
} else {
    load_stage groute
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top
    read_guides $build/groute.guide

    # detailed route
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

    check_antennas -report_file $build/route_antenna.txt

    save_stage route
}
