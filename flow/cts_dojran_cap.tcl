source [file join [file dirname [info script]] corners_dojran_cap.tcl]

load_stage stitch

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_propagated_clock [all_clocks]

set clock_structure {}

proc um {value} { ord::microns_to_dbu $value }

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

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at a place, driven by a net; returns its output net.
proc drive {master name x y from} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    set net [clock_net ${name}_out]
    [$inst findITerm Y] connect $net
    lappend ::clock_structure $name
    return $net
}

# A buffer in series ahead of an instance's input A, where that instance stands.
proc delay_ahead {inst master name} {
    set input [$inst findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    set out [drive $master $name $x $y $net]
    $input connect $out
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} { error "no clock arrival at $pin" }
    return $value
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc report_clocks {file} {
    file delete $file
    foreach corner $::corners {
        report_clock_latency -corner $corner -digits 1 >> $file
        report_clock_skew -corner $corner -digits 1 >> $file
    }
}

# H-tree
# A buffer at the centre of the targets, then one subtree for each half. A span of more than 100 um
# gets a repeater at its middle, on both halves alike.
proc h_tree {master name net xs y} {
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set net [drive $master $name $x $y $net]
    if {[llength $xs] == 1} { return [list $net] }
    set half [expr {[llength $xs] / 2}]
    set leaves {}
    foreach side {0 1} part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
        set target [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        set from $net
        if {abs($target - $x) > [um 100]} {
            set from [drive $master ${name}_${side}_repeater [expr {($target + $x) / 2}] $y $net]
        }
        lappend leaves {*}[h_tree $master ${name}_$side $from $part $y]
    }
    return $leaves
}

# sinks of the core clock
# Everything that the mux drives comes off its net: the flops, the banks' clock pins and the partitions.
set core_pin [[$block findBTerm core_clk] getNet]
set mux [[lindex [loads_of $core_pin] 0] getInst]
if {[llength [loads_of $core_pin]] != 1 || ![string match u_core_clock_mux* [$mux getName]]} {
    error "core_clk does not go to the clock mux alone"
}
set root [[$mux findITerm Y] getNet]
set flops {}
set banks {}
set partitions {}
foreach iterm [loads_of $root] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match fakeram7_* [$master getName]]} {
        lappend banks $iterm
    } elseif {[$master isBlock]} {
        lappend partitions $iterm
    } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
    } else {
        error "the core clock reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
}
puts "core clock sinks: [llength $flops] flops, [llength $banks] bank pins, [llength $partitions] partitions"
if {[llength $partitions] != 8} { error "[llength $partitions] partitions on the core clock, not 8" }

# mux under the pin
set pin_box [[$block findBTerm core_clk] getBBox]
set mux_x [expr {[$pin_box xMin] - [[$mux getMaster] getWidth] / 2}]
set mux_y [expr {[$pin_box yMin] - [um 3]}]
$mux setLocation $mux_x $mux_y
set inverter [[[$mux findITerm B2] getNet] getITerms]
foreach iterm $inverter {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setLocation [expr {$mux_x - [um 1]}] $mux_y }
}

# trunk and column taps
# The taps stand at the top of the bank channels, above the partitions' core_clk pins, just north
# of the banks. The trunk runs down from the mux to the centre of the tap row.
set trunk_buffer BUFx12f_ASAP7_75t_L
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $partitions]
set bank_top 0
foreach iterm $banks {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram7_256x256"} { set bank_top [expr {max($bank_top, [$box yMax])}] }
}
set tap_y [expr {$bank_top + [um 2]}]
set tap_xs [lmap iterm $partitions { lindex [$iterm getAvgXY] 1 }]
set trunk [drive $trunk_buffer core_clock_root [expr {$mux_x + [um 2]}] [expr {$mux_y - [um 1]}] $root]
set taps [h_tree $trunk_buffer core_clock_tree $trunk $tap_xs $tap_y]

# partition branches
# Each tap runs down its channel to the partition's pin through a buffer at mid height and one
# in the cell band above the partition.
set branch_buffer BUFx8_ASAP7_75t_L
foreach tap $taps iterm $partitions {
    set lane [regsub {^u_lane} [[$iterm getInst] getName] {}]
    lassign [$iterm getAvgXY] -> x y
    set net [drive $branch_buffer core_clock_branch_${lane}_0 $x [expr {($tap_y + $y) / 2}] $tap]
    set net [drive $branch_buffer core_clock_branch_${lane}_1 $x [expr {$y + [um 3]}] $net]
    $iterm connect $net
}

# leaves of the top's flops
# Each flop joins the tap of its column, through a leaf buffer at the tap; the tree builder then
# builds each leaf net's tree, and delay ahead of the leaf buffer matches it to the partition.
set columns [llength $taps]
set edges [lmap a [lrange $tap_xs 0 end-1] b [lrange $tap_xs 1 end] { expr {($a + $b) / 2} }]
proc column_of {x} {
    set column 0
    foreach edge $::edges {
        if {$x > $edge} { incr column }
    }
    return $column
}
set leaf_nets {}
set leaf_buffers {}
for {set column 0} {$column < $columns} {incr column} {
    set net [drive BUFx12f_ASAP7_75t_L core_clock_leaf_$column [lindex $tap_xs $column] [expr {$tap_y - [um 1]}] [lindex $taps $column]]
    lappend leaf_nets $net
    lappend leaf_buffers [[lindex [$net getITerms] 0] getInst]
}
set members [lrepeat $columns 0]
foreach iterm $flops {
    set column [column_of [lindex [centre [$iterm getInst]] 0]]
    $iterm connect [lindex $leaf_nets $column]
    lset members $column [expr {[lindex $members $column] + 1}]
}
puts "flops by column: $members"
detailed_placement

# tree builder on the leaf nets
# The platform prices clock wires at about 51 ohm/um, while the trees are routed on M4 to M7 at
# 12 to 20, so the trees are estimated on M5.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] -buf_list $clock_buffers -max_skew 25 \
    -apply_ndr none -sink_clustering_size 30 -sink_clustering_max_diameter 40
detailed_placement

# The M5 pricing serves the tree builder alone. Matching and repair take the platform's values and the
# extraction rules again, which price each clock net by the layers it will be routed on: with M5 kept,
# the partition branches read 80 ps slower here than on global routes.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# banks on the register trees
# A bank takes the clock of the registers beside its clock pin: its own buffer at the pin, driven
# from the net one level above the nearest leaf of its column's tree, so that it arrives with the
# leaf's flops rather than after them.
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
}
set bank_count 0
foreach iterm $banks {
    lassign [$iterm getAvgXY] -> x y
    set ring [string equal [[[$iterm getInst] getMaster] getName] fakeram7_256x256]
    set best ""
    dict for {name driver} $leaf_drivers {
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [centre $driver] dx dy
        if {$ring && [column_of $dx] != [column_of $x]} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    if {$best eq ""} { error "no register tree near the bank [[$iterm getInst] getName]" }
    set above [[[lindex $best 1] findITerm A] getNet]
    set net [drive BUFx6f_ASAP7_75t_L core_clock_bank_[incr bank_count] $x $y $above]
    $iterm connect $net
}

# matching
# The partition's flops arrive 112 to 142 ps after its pin (its routed view at the slow corner), so
# each column's own flops are delayed to the pin's arrival and 127 ps; the root then brings the mean
# of all flops to 505 ps, the middle of the 470 to 540 ps plan. The first delay buffer of a column
# measures what one adds.
set partition_insertion 127.0
set plan_middle 505.0
set delay_buffer BUFx4f_ASAP7_75t_L
proc column_arrivals {} {
    global leaf_nets partitions partition_insertion
    estimate_parasitics -placement
    set result {}
    foreach net $leaf_nets iterm $partitions {
        set times {}
        set front [list $net]
        while {[llength $front]} {
            set next {}
            foreach n $front {
                foreach load [loads_of $n] {
                    set inst [$load getInst]
                    if {[string match SDF* [[$inst getMaster] getName]]} {
                        lappend times [arrival [$inst getName]/CLK]
                    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set front $next
        }
        set pin [arrival [[$iterm getInst] getName]/core_clk]
        lappend result [list [mean $times] [expr {$pin + $partition_insertion}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

set before [column_arrivals]
set gaps {}
for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $before $column] own partition
    lappend gaps [expr {$partition - $own}]
    if {$partition - $own > 10} { delay_ahead [lindex $leaf_buffers $column] $delay_buffer core_clock_delay_${column}_0 }
}
set after [column_arrivals]
for {set column 0} {$column < $columns} {incr column} {
    set gap [lindex $gaps $column]
    if {$gap <= 10} continue
    set step [expr {max(5.0, [lindex $after $column 0] - [lindex $before $column 0])}]
    set count [expr {int(round($gap / $step))}]
    puts [format "column %d: %.1f ps to match, %.1f ps a buffer, %d buffers" $column $gap $step $count]
    for {set i 1} {$i < $count} {incr i} {
        delay_ahead [lindex $leaf_buffers $column] $delay_buffer core_clock_delay_${column}_$i
    }
}
set matched [column_arrivals]
set overall [mean [concat [lmap c $matched { lindex $c 0 }] [lmap c $matched { lindex $c 1 }]]]
set root_buffer [[lindex [$trunk getITerms] 0] getInst]
foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} { set root_buffer [$iterm getInst] }
}
if {$plan_middle - $overall > 10} {
    delay_ahead $root_buffer $trunk_buffer core_clock_root_delay_0
    set shifted [column_arrivals]
    set step [expr {max(5.0, [lindex $shifted 0 1] - [lindex $matched 0 1])}]
    set count [expr {int(round(($plan_middle - $overall) / $step))}]
    puts [format "root: %.1f ps to the plan, %.1f ps a buffer, %d buffers" [expr {$plan_middle - $overall}] $step $count]
    for {set i 1} {$i < $count} {incr i} {
        delay_ahead $root_buffer $trunk_buffer core_clock_root_delay_$i
    }
}
detailed_placement
set final [column_arrivals]
set out [open $build/cts_columns.txt w]
puts $out [format "%-7s %6s %10s %10s %10s %14s" column flops own_mean own_least own_most partition_mean]
for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $final $column] own partition least most
    puts $out [format "%-7d %6d %10.1f %10.1f %10.1f %14.1f" $column [lindex $members $column] $own $least $most $partition]
}
close $out
puts [exec cat $build/cts_columns.txt]

# scan clock
# The partitions take scan_clk at their south-west corners. It crosses to the middle of the cell band
# above the partitions and spreads by an H-tree there, with a riser to the core clock mux.
set scan_pin [[$block findBTerm scan_clk] getNet]
set scan_loads [loads_of $scan_pin]
foreach iterm $scan_loads { $iterm disconnect }
set scan_partitions [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} \
    [lmap iterm $scan_loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]]
set scan_mux [lmap iterm $scan_loads { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
set band_y [expr {[lindex [[lindex $partitions 0] getAvgXY] 2] + [um 6]}]
set band_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]
set x [um 4]
set net [drive $trunk_buffer scan_clock_port $x $band_y $scan_pin]
set step [expr {($band_x - $x) / 4.0}]
for {set i 1} {$i < 4} {incr i} {
    set net [drive $trunk_buffer scan_clock_trunk_$i [expr {$x + $i * $step}] $band_y $net]
}
set scan_taps [h_tree $trunk_buffer scan_clock_tree $net [lmap iterm $scan_partitions { lindex [$iterm getAvgXY] 1 }] $band_y]
foreach tap $scan_taps iterm $scan_partitions { $iterm connect $tap }
set riser [drive $trunk_buffer scan_clock_riser_0 $band_x [expr {$tap_y + [um 4]}] $net]
set riser [drive $trunk_buffer scan_clock_riser_1 [expr {$mux_x - [um 3]}] [expr {$mux_y - [um 2]}] $riser]
foreach iterm $scan_mux { $iterm connect $riser }
detailed_placement

# timing after the tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks $build/cts_tree.txt

# repair
# Hold is padded 10 ps past zero at both corners, as in the partition. The hand-built clock buffers
# are kept as they are.
set_dont_touch [get_cells $::clock_structure]

# The constraints hold scan_mode and scan_en by case analysis, and constant nets get neither wire
# estimates nor repair, also behind a buffer: the enable tree's column nets span the die (3.7 ns of
# slew at column 7), and scan_mode reaches all eight partitions and the clock mux. For the design
# repair alone they become inputs on the core clock, and the wires are estimated again.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay 0 -clock core_clk [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
unset_input_delay -clock core_clk [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# The neighbours' clock stands at 595 ps at every corner, while this block's tree is about 40% faster
# at FF, so padding the export ports to it at FF costs more than the slow corner's setup allows (a first
# run put in 8,177 hold buffers and ended at -339 ps). The wires from those ports back to their
# registers are kept out of the hold repair, and their hold is reported by itself.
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
repair_timing -hold -hold_margin 10
foreach net $port_paths { $net setDoNotTouch 0 }
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
unset_dont_touch [get_cells $::clock_structure]

# reports
estimate_parasitics -placement
report_corners $build/cts_timing.txt
report_clocks $build/cts_latency.txt
set final [column_arrivals]
set out [open $build/cts_columns.txt a]
puts $out "after repair"
for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $final $column] own partition least most
    puts $out [format "%-7d %6d %10.1f %10.1f %10.1f %14.1f" $column [lindex $members $column] $own $least $most $partition]
}
close $out
puts [exec cat $build/cts_columns.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/cts_paths.txt
file delete $build/cts_neighbours.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/cts_hold.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -to [get_clocks core_clk_neighbours] -format full_clock_expanded -digits 1 >> $build/cts_neighbours.txt
}
report_design_area > $build/cts_area.txt
puts [exec cat $build/cts_area.txt]

save_stage cts
