source [file join [file dirname [info script]] corners.tcl]

# The constraints are read after the tree from here on, so the port budgets follow its mean arrival.
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_stage shift
    set_propagated_clock [all_clocks]

    # The partition routes on M2 to M5, and M1 only inside the cells; M5 also carries the power straps.
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

    # north pins clear of the straps
    # The north pins are placed before the grid, and nearly half of them land on or beside the M5
    # straps, which the router can't repair. Each such pin moves to the nearest free M5 track, in order;
    # the top takes the new places from the partition's abstract.
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set die [$block getDieArea]
    # The kit asks 72 nm between a strap and thin metal; a pin keeps 96 nm, a track's width more.
    set clearance [ord::microns_to_dbu 0.096]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m5 || [$box yMax] < [$die yMax]} continue
                lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    set grid [$block findTrackGrid $m5]
    set tracks [lsort -integer -unique [$grid getGridX]]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m5 && [$box yMax] == [$die yMax]} {
                    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bpin $box]
                }
            }
        }
    }
    set free {}
    foreach x $tracks {
        set open 1
        foreach {span} $blocked {
            lassign $span low high
            set half [expr {[$m5 getWidth] / 2}]
            if {$x + $half > $low && $x - $half < $high} { set open 0; break }
        }
        if {$open} { lappend free $x }
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set last -1000000
    set moved 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x bpin box
        set best ""
        foreach track $free {
            if {$track < $last + $pitch} continue
            if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
            if {$track > $x && $best ne ""} break
        }
        if {$best eq ""} { error "no free M5 track left on the north edge" }
        if {$best != $x} {
            set shift [expr {$best - $x}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $m5 [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
            incr moved
        }
        set last $best
    }
    puts "north pins moved clear of the straps: $moved of [llength $pins]"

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
