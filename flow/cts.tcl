source [file join [file dirname [info script]] corners.tcl]

load_stage stitch

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc report_clocks {file} {
    file delete $file
    foreach corner $::corners {
        report_clock_latency -corner $corner -digits 1 >> $file
        report_clock_skew -corner $corner -digits 1 >> $file
    }
    puts [exec cat $file]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# lane clock mux at its pin
# The mux output is the root of the lane clock tree, and the capture flops sit along the south
# edge around the lane_fclk pin, so the mux goes right above that pin.
set lane_pin [[$block findBTerm lane_fclk] getNet]
set lane_loads [loads_of $lane_pin]
if {[llength $lane_loads] != 1} { error "lane_fclk has [llength $lane_loads] loads, not the clock mux alone" }
set mux [[lindex $lane_loads 0] getInst]
lassign [port_centre lane_fclk] x y
$mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] [expr {$y + 4 * [[$mux getMaster] getHeight]}]
detailed_placement
set lane_root [[$mux findITerm Y] getNet]

# clock trees
# The platform prices clock wires at about 51 ohm/um, while the trunks are routed on M4 and M5
# at about 20, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -max_skew 25 -apply_ndr none -sink_clustering_size 40 -sink_clustering_max_diameter 30

# short branch for the ddr capture
# The 34 capture flops take lane_data and lane_frame from the pins, and their clock must match
# those data wires, so they come off the tree onto a branch of their own at the mux. The branch
# has three buffers, which puts the capture flops about 50 ps before the mean arrival of the lane
# tree, inside the 100 ps that port registers may stand from it.
set ddr_nets {}
foreach port [get_ports {lane_data[*] lane_frame}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [loads_of $net]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        set net [[$first findITerm Y] getNet]
    }
    lappend ddr_nets $net
}
set capture_flops {}
foreach net $ddr_nets {
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] ne "D"} { error "[$net getName] reaches [[$iterm getInst] getName], which is no capture flop" }
        lappend capture_flops [$iterm getInst]
    }
}
puts "capture flops: [llength $capture_flops]"
lassign [$mux getLocation] x y
set capture_clock $lane_root
foreach stage {0 1 2} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] lane_capture_clock_buffer_$stage]
    $buffer setLocation $x [expr {$y + ($stage + 1) * [[$mux getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $capture_clock
    set capture_clock [odb::dbNet_create $block lane_capture_clock_$stage]
    $capture_clock setSigType CLOCK
    [$buffer findITerm Y] connect $capture_clock
}
set emptied {}
foreach flop $capture_flops {
    set clock_pin [$flop findITerm CLK]
    lappend emptied [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $capture_clock
}

# Tree buffers left without loads go, up to the root.
set emptied [lsort -unique $emptied]
while {[llength $emptied]} {
    set next {}
    foreach net $emptied {
        if {$net eq $lane_root || [llength [loads_of $net]] > 0} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        lappend next [[$buffer findITerm A] getNet]
        puts "removed tree buffer [$buffer getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set emptied [lsort -unique $next]
}

# matched delay on the ddr inputs
# Each data and frame pin has its port buffer, and three more buffers follow it in series, so that
# its pin-to-D delay stays within 60 ps of the capture branch's pin-to-CK delay on both edges.
# Repair keeps them.
set ddr_buffers {}
foreach net $ddr_nets {
    set loads [loads_of $net]
    set name [regsub {_buffered$} [string trimright [regsub -all {[^a-z0-9]+} [$net getName] _] _] {}]
    lassign [centre [[lindex $loads 0] getInst]] x y
    foreach stage {0 1 2} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_delay_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_delayed_$stage]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        set net $delayed
        lappend ddr_buffers [$buffer getName]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
detailed_placement

# timing after the tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks $build/cts_tree.txt

# repair
# Hold is padded 10 ps past zero at both corners, because a block's hold has read 4 to 6 ps worse
# in flat timing at its top than alone, and extraction moves it a few more.
set_dont_touch [get_cells $ddr_buffers]
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# reports
estimate_parasitics -placement
report_corners $build/cts_timing.txt
report_clocks $build/cts_latency.txt
report_checks -path_delay min -corner SS -from [get_ports {lane_data[0]}] -format full_clock_expanded -digits 1 > $build/cts_ddr.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/cts_hold.txt
report_design_area > $build/cts_area.txt
puts [exec cat $build/cts_area.txt]

save_stage cts
