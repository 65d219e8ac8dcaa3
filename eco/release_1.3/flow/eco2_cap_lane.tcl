source [file join [file dirname [info script]] corners.tcl]

# ECO 2 of release 1.2 on the routed partition of release 1.1
# As in release 1.1, every cell of the start keeps its place, new cells go into gaps beside their loads,
# and only nets whose pins change are routed again.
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
set removed {}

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

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set new [odb::dbInst_create $::block $cell $name]
    lappend ::added $new
    return $new
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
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

# a removed cell leaves its nets, which are routed again or, left without a driver, removed
proc remove_cell {name} {
    set cell [inst $name]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend ::touched $net
            $iterm disconnect
        }
    }
    lappend ::removed $name
    odb::dbInst_destroy $cell
}

proc scan_flop {name clock_of} {
    set flop [add_cell SDFHx1_ASAP7_75t_R $name]
    connect $flop CLK [pin_net $clock_of CLK]
    connect $flop SE [pin_net $clock_of SE]
    return $flop
}

proc inverter {name input} {
    set cell [add_cell INVx1_ASAP7_75t_R $name]
    connect $cell A $input
    set net [add_net ${name}_y]
    connect $cell Y $net
    return $net
}

proc expect_pin {name pin net} {
    if {[pin_net $name $pin] ne $net} { error "$name/$pin is not on [$net getName]" }
}

set reset_low [pin_net {u_front.u_lane_reset.stage2$_DFF_P_} QN]
set acknowledge_low [pin_net {u_front.acknowledge$_DFF_P_} QN]
set core_reset_low [pin_net {core_reset_n$_DFF_P_} QN]
set acknowledge_core_low [pin_net {u_front.u_acknowledge_sync.stage2$_DFF_P_} QN]
set tie_low [pin_net eco1_tie_low L]

# lane side: the restart flag, the lane reset one edge late
set restart_flag [scan_flop {u_front.count_restart$_DFF_P_} {u_front.acknowledge$_DFF_P_}]
connect $restart_flag D $reset_low
set restart_low [add_net eco2_count_restart_low]
connect $restart_flag QN $restart_low

# The clears of release 1.1 read the acknowledge's low sense; they take the flag's in its place.
expect_pin eco1_count_reset A $acknowledge_low
expect_pin eco1_count_reset_low B $acknowledge_low
connect [inst eco1_count_reset] A $restart_low
connect [inst eco1_count_reset_low] B $restart_low

# core side: the flag's synchronizer, built as the release builds its own from QN-only flops
set stage1 [scan_flop {u_front.u_restart_sync.stage1$_DFF_P_} {u_front.u_acknowledge_sync.stage1$_DFF_P_}]
connect $stage1 D [inverter eco2_restart_sync_in $restart_low]
set stage1_low [add_net eco2_restart_stage1_low]
connect $stage1 QN $stage1_low
set stage2 [scan_flop {u_front.u_restart_sync.stage2$_DFF_P_} {u_front.u_acknowledge_sync.stage2$_DFF_P_}]
connect $stage2 D [inverter eco2_restart_sync_mid $stage1_low]
set restart_core_low [add_net eco2_restart_core_low]
connect $stage2 QN $restart_core_low

# core side: the hold follows the synchronized flag, with no core reset
# The next-state gates of release 1.1 stay; inputs that drop out are tied to their neutral value.
set seen {u_front.acknowledge_seen$_DFF_P_}
expect_pin eco1_seen_next A $core_reset_low
expect_pin eco1_seen_next B $acknowledge_core_low
connect [inst eco1_seen_next] A $tie_low
connect [inst eco1_seen_next] B $restart_core_low
expect_pin eco1_hold_next A $core_reset_low
connect [inst eco1_hold_next] A $tie_low
connect [inst eco1_hold_next] B $tie_low

# the armed flag of release 1.1 goes, and the chain closes over it
set armed {u_front.restart_armed$_DFFE_PP_}
set armed_in [pin_net $armed SI]
set armed_out [pin_net $armed QN]
set chain_followers {}
foreach iterm [$armed_out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend chain_followers [$iterm getInst] }
}
if {[llength $chain_followers] != 1} { error "the armed flag feeds [llength $chain_followers] scan inputs, not one" }
set armed_follower [lindex $chain_followers 0]
foreach name [list $armed eco1_armed_keep eco1_armed_next] { remove_cell $name }
connect $armed_follower SI $armed_in
foreach iterm [$armed_out getITerms] {
    if {[$iterm isInputSignal]} { error "[[$iterm getInst] getName] still reads the armed flag" }
}

# The register that followed the acknowledge now follows the flag, and takes the flag's name.
set seen_cell [inst $seen]
if {![$seen_cell rename {u_front.restart_seen$_DFF_P_}]} { error "$seen could not be renamed" }
set seen {u_front.restart_seen$_DFF_P_}

# register port: an access takes the pin's reset
# The access flag's AND reads the registers' reset copy through buffers; it takes the pin's copy that
# feeds that register, which has the same sense and is already repaired for hold.
set access {access_valid$_SDFF_PP0_}
set net [pin_net $access D]
set and_gate ""
while {$and_gate eq ""} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
    } elseif {[string match AND2* $master]} {
        set and_gate $driver
    } else {
        error "the access flag's next state comes from $master, not an AND"
    }
}
set reset_input ""
foreach pin {A B} {
    set net [[$and_gate findITerm $pin] getNet]
    set inversions 0
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {$driver eq [inst {core_reset_n$_DFF_P_}]} {
            set reset_input $pin
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
        } elseif {[string match INV* $master]} {
            incr inversions
        } else {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$reset_input ne ""} break
}
if {$reset_input eq ""} { error "the access flag's AND does not read the core reset copy" }
if {$inversions % 2 != 1} { error "the access flag's AND reads the core reset copy inverted" }
connect $and_gate $reset_input [pin_net {core_reset_n$_DFF_P_} D]
puts "register port: [$and_gate getName]/$reset_input takes the core_rst_n pin's copy"

# scan: each new flop joins a chain of its clock, ahead of the chain flop nearest to it
set chain_file [open $start/scan_chains.txt]
set chain_text [read $chain_file]
close $chain_file
set chains {}
foreach line [split $chain_text \n] {
    if {[regexp {^([0-9]+) (.+)$} $line -> chain name]} { dict lappend chains $chain $name }
}
foreach chain {0 3} {
    if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] < 2} { error "chain $chain is missing from $start/scan_chains.txt" }
}
set order [dict get $chains 3]
set at [lsearch -exact $order $armed]
if {$at < 0} { error "the armed flag is not on chain 3" }
dict set chains 3 [lreplace $order $at $at]
set order [dict get $chains 3]
set at [lsearch -exact $order {u_front.acknowledge_seen$_DFF_P_}]
if {$at < 0} { error "the renamed register is not on chain 3" }
dict set chains 3 [lreplace $order $at $at $seen]

proc insert_in_chain {chain flops anchor} {
    set order [dict get $::chains $chain]
    lassign [[inst $anchor] getLocation] ax ay
    set best ""
    for {set i 1} {$i < [llength $order]} {incr i} {
        lassign [[inst [lindex $order $i]] getLocation] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set after [inst [lindex $order $best]]
    set into [[$after findITerm SI] getNet]
    foreach flop $flops {
        connect $flop SI $into
        set into [[$flop findITerm QN] getNet]
    }
    connect $after SI $into
    dict set ::chains $chain [linsert $order $best {*}[lmap flop $flops { $flop getName }]]
    puts "scan: [llength $flops] new flops ahead of [$after getName] in chain $chain"
}
insert_in_chain 0 [list $restart_flag] {u_front.acknowledge$_DFF_P_}
insert_in_chain 3 [list $stage1 $stage2] {u_front.u_acknowledge_sync.stage2$_DFF_P_}

# the new crossing's bound, read once its synchronizer exists
tee -variable messages [list read_sdc $::env(ECO_SDC)]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $messages line]} { error "$::env(ECO_SDC): $line" }

# placement
# The start's cells are locked, so legalisation moves the new cells alone; fillers in the way are
# taken out and the gaps filled again afterwards.
set fillers {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
set near [dict create \
    {u_front.count_restart$_DFF_P_} {u_front.acknowledge$_DFF_P_} \
    {u_front.u_restart_sync.stage1$_DFF_P_} {u_front.u_acknowledge_sync.stage1$_DFF_P_} \
    {u_front.u_restart_sync.stage2$_DFF_P_} {u_front.u_acknowledge_sync.stage2$_DFF_P_} \
    eco2_restart_sync_in {u_front.u_acknowledge_sync.stage1$_DFF_P_} \
    eco2_restart_sync_mid {u_front.u_acknowledge_sync.stage2$_DFF_P_}]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $added {
    lassign [[inst [dict get $near [$inst getName]]] getLocation] x y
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
# Nets that lost their driver with a removed cell are deleted.
set routed {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend routed $net
}
puts "routing: [llength $routed] nets to route"
global_route -end_incremental
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $build/eco_antenna.txt

# chain list
set out [open $build/scan_chains.txt w]
foreach line [split [string trim $chain_text] \n] {
    if {[regexp {^chain ([0-9]+) (.*) length ([0-9]+) (.*)$} $line -> chain head length tail]} {
        puts $out "chain $chain $head length [llength [dict get $chains $chain]] $tail"
    }
}
dict for {chain order} $chains {
    foreach name $order { puts $out "$chain $name" }
}
close $out

# the cells of both changes, for the picture
set out [open $build/eco_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || $name eq {u_front.count_hold$_DFF_P_} || $name eq $seen} {
        puts $out "1.1 $name"
    } elseif {$inst in $added} {
        puts $out "1.2 $name"
    }
}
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
set changed [get_nets {eco2_* eco1_count_reset_y eco1_count_reset_low_y eco1_seen_next_y eco1_hold_next_y}]
report_checks -path_delay max -through $changed -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_paths.txt
report_checks -path_delay min -through $changed -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_hold.txt
report_checks -path_delay min -to [get_pins -of_objects [get_cells {access_valid$_SDFF_PP0_}] -filter "direction == input"] -format full_clock_expanded -digits 1 >> $build/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_design_area > $build/final_area.txt
puts "eco: [llength $added] cells added, [llength $removed] removed, one renamed, [llength $routed] nets routed again"
