source [file join [file dirname [info script]] corners.tcl]

# ECO 1 of release 1.1 on the routed partition of release 1.0
# The change is made in place: every cell of the release keeps its place, new cells go into the gaps
# beside their loads, and only nets whose pins change are routed again.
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

# The global router takes its picture of the routed nets before any edit.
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

proc sequential {inst} {
    regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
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

# a gate with its inputs in pin order and a new output net
proc gate {master name inputs} {
    set cell [add_cell $master $name]
    set net [add_net ${name}_y]
    foreach pin {A B C D} input $inputs {
        if {$input eq ""} break
        connect $cell $pin $input
    }
    connect $cell Y $net
    return $net
}

# lane side: the counts clear only while the acknowledge is high
# The counters' logic is taken as it was routed, with its reset input replaced by the reset or the
# acknowledge's fall, and its count event gated by the reset, which gives the patched next state:
# running it steps as before, in reset with the acknowledge high it clears, and otherwise it holds.
set counters {}
foreach inst [$block getInsts] {
    if {[regexp {^u_front\.(discard|drop)_(gray|binary)\\?\[[0-9]+} [$inst getName]] && [sequential $inst]} {
        lappend counters $inst
    }
}
if {[llength $counters] != 40} { error "found [llength $counters] lane count registers, not 40" }

# the gates that feed a group of registers alone, and every gate of their logic
proc registers_logic {flops} {
    set cone {}
    set stack {}
    foreach flop $flops { lappend stack [[$flop findITerm D] getNet] }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {[sequential $gate] || [dict exists $cone [$gate getName]]} continue
        dict set cone [$gate getName] $gate
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
        }
    }
    set names [lmap flop $flops { $flop getName }]
    set own {}
    dict for {name gate} $cone {
        set front [list [[output_iterm $gate] getNet]]
        set alone 1
        set seen {}
        while {$alone && [llength $front]} {
            set net [lindex $front end]
            set front [lrange $front 0 end-1]
            if {$net in $seen} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[sequential $load]} {
                    if {[$load getName] ni $names || [[$iterm getMTerm] getName] ne "D"} { set alone 0 }
                } else {
                    lappend front [[output_iterm $load] getNet]
                }
            }
        }
        if {$alone} { dict set own $name $gate }
    }
    puts "[llength $flops] registers: [dict size $cone] gates, [dict size $own] of them feed these alone"
    list $cone $own
}

# Each source is followed through shared buffers and inverters; every input of the group's own
# gates that it reaches is moved to the new net of the same sense.
proc reroute_source {logic net inverted true complement} {
    lassign $logic cone own
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $own [$load getName]]} {
            connect $load [[$iterm getMTerm] getName] [expr {$inverted ? $complement : $true}]
            incr moved
        } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && [dict exists $cone [$load getName]]} {
            set flip [expr {[string match INV* [[$load getMaster] getName]] ? !$inverted : $inverted}]
            incr moved [reroute_source $logic [[output_iterm $load] getNet] $flip $true $complement]
        }
    }
    return $moved
}

set count_logic [registers_logic $counters]

# The flops hold their value and drive it inverted on QN.
set reset_low [pin_net {u_front.u_lane_reset.stage2$_DFF_P_} QN]
set acknowledge_low [pin_net {u_front.acknowledge$_DFF_P_} QN]
set discard_low [pin_net {u_front.u_gearbox.discard$_DFF_P_} QN]
set entry_low [pin_net {u_front.u_gearbox.entry_valid$_DFF_P_} QN]

set reset_or_idle [gate OR2x6_ASAP7_75t_R eco1_count_reset [list [pin_net {u_front.acknowledge$_DFF_P_} QN] ""]]
# the OR takes the reset's true sense, from the inverter that the release already has on it
set reset_true ""
foreach iterm [$reset_low getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} { set reset_true [[output_iterm $load] getNet] }
}
if {$reset_true eq ""} { error "no inverter on the lane reset" }
connect [inst eco1_count_reset] B $reset_true
set reset_or_idle_low [gate NOR2x1_ASAP7_75t_R eco1_count_reset_low [list $reset_true $acknowledge_low]]
set discard_gated_low [gate OR2x2_ASAP7_75t_R eco1_discard_gate [list $discard_low $reset_low]]
set entry_gated_low [gate OR2x2_ASAP7_75t_R eco1_entry_gate [list $entry_low $reset_low]]

set moved [reroute_source $count_logic $reset_low 1 $reset_or_idle $reset_or_idle_low]
puts "lane reset: $moved inputs of the counts moved"
if {$moved == 0} { error "no count input took the lane reset" }
# the discard and entry flags enter inverted, as their QN
set own [lindex $count_logic 1]
foreach {source gated} [list $discard_low $discard_gated_low $entry_low $entry_gated_low] {
    set count 0
    foreach iterm [$source getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $own [$load getName]]} {
            connect $load [[$iterm getMTerm] getName] $gated
            incr count
        }
    }
    puts "[$source getName]: $count inputs of the counts moved"
    if {$count == 0} { error "no count input took [$source getName]" }
}

# core side: the copies of the lane counts keep no core reset
# Their logic takes the reset's running value from tie cells, which leaves each copy a plain register.
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^u_front\.(discard|drop)_count\\?\[[0-9]+} [$inst getName]] && [sequential $inst]} {
        lappend copies $inst
    }
}
if {[llength $copies] != 20} { error "found [llength $copies] copies of the lane counts, not 20" }
set tie_high [add_net eco1_tie_high_y]
set tie_low [add_net eco1_tie_low_y]
connect [add_cell TIEHIx1_ASAP7_75t_R eco1_tie_high] H $tie_high
connect [add_cell TIELOx1_ASAP7_75t_R eco1_tie_low] L $tie_low
set moved [reroute_source [registers_logic $copies] [pin_net {core_reset_n$_DFF_P_} QN] 1 $tie_high $tie_low]
puts "core reset: $moved inputs of the copies moved"
if {$moved == 0} { error "no input of the copies took the core reset" }

# core side: the hold of the lane registers' step counting
set clock_net [pin_net {u_front.lane_up$_DFF_P_} CLK]
set enable_net [pin_net {u_front.lane_up$_DFF_P_} SE]
set core_reset_low [pin_net {core_reset_n$_DFF_P_} QN]
set lane_reset_core_low [pin_net {u_front.u_lane_reset_core.stage2$_DFF_P_} QN]
set acknowledge_core_low [pin_net {u_front.u_acknowledge_sync.stage2$_DFF_P_} QN]

# the new core side cells start between the registers that they read and feed
set anchor_x 0
set anchor_y 0
set anchors {core_reset_n$_DFF_P_ u_front.u_lane_reset_core.stage2$_DFF_P_ u_front.u_acknowledge_sync.stage2$_DFF_P_ u_regs.discard_step$_DFF_P_ u_regs.drop_step$_DFF_P_}
foreach name $anchors {
    lassign [[inst $name] getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor [list [expr {$anchor_x / [llength $anchors]}] [expr {$anchor_y / [llength $anchors]}]]

set flops {}
foreach name {restart_armed$_DFFE_PP_ acknowledge_seen$_DFF_P_ count_hold$_DFF_P_} {
    set flop [add_cell SDFHx1_ASAP7_75t_R u_front.$name]
    connect $flop CLK $clock_net
    connect $flop SE $enable_net
    set short [lindex [split $name \$] 0]
    connect $flop QN [add_net eco1_${short}_low]
    dict set flops $short $flop
}
set armed_low [[[dict get $flops restart_armed] findITerm QN] getNet]
set seen_low [[[dict get $flops acknowledge_seen] findITerm QN] getNet]
set hold_low [[[dict get $flops count_hold] findITerm QN] getNet]

# armed: set by the core reset or the lane reset, cleared once the acknowledge is low
set both [gate NOR2x1_ASAP7_75t_R eco1_armed_keep [list $acknowledge_core_low $armed_low]]
connect [dict get $flops restart_armed] D [gate OR3x1_ASAP7_75t_R eco1_armed_next [list $core_reset_low $lane_reset_core_low $both]]
connect [dict get $flops acknowledge_seen] D [gate NOR2x1_ASAP7_75t_R eco1_seen_next [list $core_reset_low $acknowledge_core_low]]
connect [dict get $flops count_hold] D [gate NOR3x1_ASAP7_75t_R eco1_hold_next [list $core_reset_low $armed_low $seen_low]]
set hold [gate INVx1_ASAP7_75t_R eco1_hold [list $hold_low]]

# the step flags reach their counters only outside the hold
# A step flag's QN is its value inverted; the OR with the hold reads as no step.
foreach {flag master} {discard_step OR2x2_ASAP7_75t_R drop_step OR2x4_ASAP7_75t_R} {
    set step_low [pin_net "u_regs.$flag\$_DFF_P_" QN]
    set loads {}
    foreach iterm [$step_low getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {![llength $loads]} { error "$flag drives nothing" }
    set gated [gate $master eco1_${flag}_gate [list $step_low $hold]]
    foreach iterm $loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
    puts "$flag: [llength $loads] loads gated"
}

# scan: the new flops join the core clock chain beside them
set chain_file [open $start/scan_chains.txt]
set chain_text [read $chain_file]
close $chain_file
set chain_order {}
foreach line [split $chain_text \n] {
    if {[regexp {^3 (.+)$} $line -> name]} { lappend chain_order $name }
}
if {[llength $chain_order] < 2} { error "chain 3 is missing from $start/scan_chains.txt" }

# every new cell starts at the centre of the pins that it is wired to
proc wired_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "UNPLACED" || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    if {!$count} { error "[$inst getName] has no placed neighbour" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

lassign $anchor hx hy
set best ""
set best_distance 0
for {set i 1} {$i < [llength $chain_order]} {incr i} {
    set next [inst [lindex $chain_order $i]]
    lassign [$next getLocation] nx ny
    set distance [expr {abs($nx - $hx) + abs($ny - $hy)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
    }
}
set after [inst [lindex $chain_order $best]]
set into [[$after findITerm SI] getNet]
connect [dict get $flops restart_armed] SI $into
connect [dict get $flops acknowledge_seen] SI $armed_low
connect [dict get $flops count_hold] SI $seen_low
connect $after SI $hold_low
set chain_order [linsert $chain_order $best {*}[lmap flop [dict values $flops] { $flop getName }]]
puts "scan: new flops ahead of [$after getName] in chain 3"

# placement
# The release's cells are locked, so legalisation moves the new cells alone; fillers in the way are
# taken out and the gaps filled again afterwards.
set fillers {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $added {
    if {[$inst getName] in {eco1_count_reset eco1_count_reset_low eco1_discard_gate eco1_entry_gate eco1_tie_high eco1_tie_low}} {
        lassign [wired_centre $inst] x y
    } else {
        lassign $anchor x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# fillers within reach of the new cells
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
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "routing: [llength $touched] nets to route"
global_route -end_incremental
lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $build/eco_antenna.txt

# chain list
set out [open $build/scan_chains.txt w]
foreach line [split [string trim $chain_text] \n] {
    if {[regexp {^chain 3 (.*) length ([0-9]+) (.*)$} $line -> head length tail]} {
        puts $out "chain 3 $head length [llength $chain_order] $tail"
    } elseif {[regexp {^chain } $line]} {
        puts $out $line
    }
}
foreach line [split [string trim $chain_text] \n] {
    if {[regexp {^([0-2]) } $line]} { puts $out $line }
}
foreach name $chain_order { puts $out "3 $name" }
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
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_paths.txt
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 5 -format full_clock_expanded -digits 1 > $build/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_design_area > $build/final_area.txt
puts "eco: [llength $added] cells added, [llength $touched] nets routed again"
