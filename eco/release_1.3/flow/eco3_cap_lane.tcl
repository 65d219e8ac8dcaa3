source [file join [file dirname [info script]] corners.tcl]

# ECO 3 of release 1.3 on the routed partition of release 1.2
# As in the releases before, every cell of the start keeps its place, new cells go into gaps beside
# their loads, and only nets whose pins change are routed again.
set start $::env(ECO_START)
set ::clock_tree_built 1
read_db $start/final.odb
read_constraints
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}
set added {}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
global_route -start_incremental

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "no instance $name" }
    return $found
}

proc pin_net {name pin} {
    set net [[[inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    if {$net ni $::touched} { lappend ::touched $net }
}

# one gate and its output net, named alike
proc gate {master name inputs} {
    set cell [$::db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} { error "no cell $master" }
    set new [odb::dbInst_create $::block $cell $name]
    lappend ::added $new
    dict for {pin net} $inputs { connect $new $pin $net }
    set net [odb::dbNet_create $::block ${name}_y]
    lappend ::touched $net
    connect $new Y $net
    return $net
}

# parser registers, which the synthesis keeps as scan flops with QN alone
set parser u_parser
proc flop {name} { return "$::parser.$name\$_DFFE_PP_" }
foreach name [list {*}[lmap bit {1 2 3 4 5} {flop word_bytes\[$bit\]}] [flop word_sop] "$parser.word_valid\$_DFF_P_" \
    [flop item_config] [flop ipv4] [flop ipv6] [flop item_vlan\[0\]] [flop item_vlan\[1\]] [flop item_vlan\[2\]]] {
    if {[[[inst $name] getMaster] getName] ni {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}} {
        error "$name is not a QN-only scan flop"
    }
}

# byte count of the first word, low senses from the flops
foreach bit {1 2 3 4 5} { set bytes_low($bit) [pin_net [flop word_bytes\[$bit\]] QN] }

# at least 22, 26 and 30 bytes
set first_inner [gate OA21x2 eco3_reach_first_inner [dict create A1 $bytes_low(2) A2 $bytes_low(1) B $bytes_low(3)]]
set reach_first [gate OAI21xp5 eco3_reach_first [dict create A1 $bytes_low(4) A2 $first_inner B $bytes_low(5)]]
set second_inner [gate AO21x1 eco3_reach_second_inner [dict create A1 $bytes_low(2) A2 $bytes_low(1) B $bytes_low(3)]]
set reach_second [gate OAI21xp5 eco3_reach_second [dict create A1 $bytes_low(4) A2 $second_inner B $bytes_low(5)]]
set third_inner [gate OR2x2 eco3_reach_third_inner [dict create A $bytes_low(2) B $bytes_low(1)]]
set reach_third [gate OAI31xp33 eco3_reach_third [dict create A1 $bytes_low(4) A2 $bytes_low(3) A3 $third_inner B $bytes_low(5)]]

# the decoded tags, taken where the tag flags' next-state gates read them
proc next_state_input {register master pin} {
    set driver [[[[inst $register] findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "$register has no next-state gate" }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne "${master}_ASAP7_75t_R"} { error "$register's next state comes from [[$gate getMaster] getName], not $master" }
    return [[$gate findITerm $pin] getNet]
}
set no_tag [next_state_input [flop item_vlan\[0\]] AO221x1 B1]
set one_tag [next_state_input [flop item_vlan\[1\]] AO32x1 A1]
set two_tags [next_state_input [flop item_vlan\[2\]] AO32x1 A1]
set type_in [gate AO222x2 eco3_type_in [dict create A1 $two_tags A2 $reach_third B1 $one_tag B2 $reach_second C1 $no_tag C2 $reach_first]]

# the type flags load through the check only when the first word is taken
set valid_low [pin_net "$parser.word_valid\$_DFF_P_" QN]
set sop_low [pin_net [flop word_sop] QN]
set not_first [gate OR2x2 eco3_not_first [dict create A $valid_low B $sop_low]]
foreach name {item_config ipv4 ipv6} {
    set register [inst [flop $name]]
    set next [pin_net [flop $name] D]
    connect $register D [gate OA21x2 eco3_${name}_next [dict create A1 $type_in A2 $not_first B $next]]
}

# placement
# The start's cells are locked, so legalisation moves the new cells alone; fillers in the way are
# taken out and the gaps filled again afterwards.
set fillers {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
set near [dict create \
    eco3_reach_first_inner [flop word_bytes\[2\]] \
    eco3_reach_first [flop word_bytes\[4\]] \
    eco3_reach_second_inner [flop word_bytes\[2\]] \
    eco3_reach_second [flop word_bytes\[4\]] \
    eco3_reach_third_inner [flop word_bytes\[1\]] \
    eco3_reach_third [flop word_bytes\[4\]] \
    eco3_type_in [list [flop item_config] [flop ipv4] [flop ipv6]] \
    eco3_not_first "$parser.word_valid\$_DFF_P_" \
    eco3_item_config_next [flop item_config] \
    eco3_ipv4_next [flop ipv4] \
    eco3_ipv6_next [flop ipv6]]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
# a cell with several loads starts at their centre
foreach inst $added {
    set anchors [dict get $near [$inst getName]]
    set x 0
    set y 0
    foreach anchor $anchors {
        lassign [[inst $anchor] getLocation] ax ay
        incr x $ax
        incr y $ay
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    lassign [$inst getLocation] fx fy
    foreach new $added {
        lassign [$new getLocation] nx ny
        if {abs($fx - $nx) < 3000 && abs($fy - $ny) < 600} {
            dict unset locked $inst
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "placement: $cleared fillers cleared around [llength $added] new cells"
detailed_placement
filler_placement $fillers
dict for {inst status} $locked { $inst setPlacementStatus $status }
global_connect
check_placement -verbose

# routing of the changed nets alone
set routed {}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend routed $net
}
puts "routing: [llength $routed] nets to route"
global_route -end_incremental
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $build/eco_antenna.txt

# The chains are those of release 1.2, since the change adds no flop.
file copy -force $start/scan_chains.txt $build/scan_chains.txt

# the cells of the three changes, for the picture
set out [open $build/eco_cells.txt w]
set earlier [open $start/eco_cells.txt]
puts -nonewline $out [read $earlier]
close $earlier
foreach inst $added { puts $out "1.3 [$inst getName]" }
close $out

# final database
set fill_cells [concat TAPCELL_ASAP7_75t_R $fillers]
save_stage final
write_verilog -remove_cells $fill_cells $build/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
report_corners $build/final_timing.txt
puts [exec cat $build/final_timing.txt]
set changed [get_nets eco3_*]
report_checks -path_delay max -through $changed -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_paths.txt
report_checks -path_delay min -through $changed -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_design_area > $build/final_area.txt
puts "eco: [llength $added] cells added, none removed, [llength $routed] nets routed again"
