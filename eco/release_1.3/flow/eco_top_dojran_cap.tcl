set step $::env(ECO_STEP)

proc box_text {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
    list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# outline, pin shapes and obstructions of the partition's abstract
proc abstract_shapes {master} {
    set shapes [dict create outline [list [$master getWidth] [$master getHeight]] pins {} obstructions {}]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend boxes [box_text $box] }
        }
        dict set shapes pins [$mterm getName] [lsort $boxes]
    }
    foreach box [$master getObstructions] {
        dict set shapes obstructions [box_text $box] 1
    }
    return $shapes
}

# router violations and wiring faults, with the signal nets they touch
proc route_faults {name} {
    set report $::build/eco_${name}_drc.rpt
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type: } $text]
    set nets {}
    foreach sources [regexp -all -inline -line {^\s*srcs: .*$} $text] {
        foreach {match net} [regexp -all -inline {net:(\S+)} $sources] { dict set nets $net 1 }
    }

    tee -variable wiring {check_wiring -verbose}
    set lines [regexp -all -inline -line {^(?:Open|DeadEnd|Ring|Joint)\s+(\S+)\s} $wiring]
    foreach {match net} $lines { dict set nets $net 1 }
    regexp {check_wiring: ([0-9]+) faults} $wiring -> faults
    if {![info exists faults] || $faults != [llength $lines] / 2} {
        error "check_wiring gave [expr {[llength $lines] / 2}] readable faults of [expr {[info exists faults] ? $faults : {an unread count}}]"
    }
    dict create violations $violations faults $faults nets [dict keys $nets]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$step eq "swap"} {
    # released abstract
    # The released database carries the abstract it was routed with. It is read for the comparison and
    # cleared, because a second LEF of the same library name is dropped with a warning alone.
    read_db $::env(RELEASED_DIR)/final.odb
    set released_abstract [abstract_shapes [[ord::get_db] findMaster cap_lane]]
    ord::clear
}

source [file join [file dirname [info script]] corners_dojran_cap.tcl]
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1

if {$step eq "swap"} {
    # released top on the new abstract
    # The ECO partition's LEF is read ahead of the released DEF, so every partition instance takes it.
    read_def $::env(RELEASED_DIR)/final.def
    read_constraints
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set abstract [abstract_shapes [[ord::get_db] findMaster cap_lane]]

    # abstract comparison
    set summary [open $build/eco_swap.txt w]
    puts $summary [format "%-28s %14s %14s %10s" item released eco differing]
    set released_outline [join [dict get $released_abstract outline] x]
    set outline [join [dict get $abstract outline] x]
    puts $summary [format "%-28s %14s %14s %10d" outline_dbu $released_outline $outline [expr {$released_outline ne $outline}]]
    if {$released_outline ne $outline} { error "the ECO partition's outline $outline differs from the released $released_outline" }
    set released_pins [lsort [dict keys [dict get $released_abstract pins]]]
    set pins [lsort [dict keys [dict get $abstract pins]]]
    if {$released_pins ne $pins} { error "the ECO partition's pins differ from the released partition's" }
    set moved_pins {}
    foreach pin $pins {
        if {[dict get $released_abstract pins $pin] ne [dict get $abstract pins $pin]} { lappend moved_pins $pin }
    }
    puts $summary [format "%-28s %14d %14d %10d" pins [llength $released_pins] [llength $pins] [llength $moved_pins]]
    set layers {}
    foreach shapes [list [dict get $released_abstract obstructions] [dict get $abstract obstructions]] {
        foreach box [dict keys $shapes] { dict set layers [lindex $box 0] 1 }
    }
    foreach layer [lsort [dict keys $layers]] {
        set old [dict filter [dict get $released_abstract obstructions] key [list $layer *]]
        set new [dict filter [dict get $abstract obstructions] key [list $layer *]]
        set changed 0
        foreach box [dict keys $old] { if {![dict exists $new $box]} { incr changed } }
        foreach box [dict keys $new] { if {![dict exists $old $box]} { incr changed } }
        puts $summary [format "%-28s %14d %14d %10d" obstructions/$layer [dict size $old] [dict size $new] $changed]
    }
    foreach pin $moved_pins { puts $summary "pin with new shapes: $pin" }

    check_macros
    check_supplies

    # faults after the swap
    set swapped [route_faults swap]
    puts $summary [format "%-28s %10d" violations_after_swap [dict get $swapped violations]]
    puts $summary [format "%-28s %10d" wiring_faults_after_swap [dict get $swapped faults]]

    # reroute of the nets at fault
    # Supply nets belong to the grid and keep their wires, so a fault on them alone remains and stops the stage.
    # The router may shift neighbouring wires to make way, so the rerouted nets are found by comparing every wire.
    set targets {}
    foreach name [dict get $swapped nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the router names net $name, which the design lacks" }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend targets $net }
    }
    puts $summary [format "%-28s %10d" nets_at_fault [llength $targets]]
    set rerouted {}
    if {[llength $targets]} {
        set before {}
        foreach net [$block getNets] { dict set before [$net getName] [wire_signature $net] }
        lassign [split $::env(ROUTING_LAYERS) -] bottom top
        set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top
        set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
        global_route -start_incremental
        foreach net $targets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $build/eco_reroute_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        foreach net [$block getNets] {
            if {[dict get $before [$net getName]] ne [wire_signature $net]} { lappend rerouted [$net getName] }
        }
    }
    set final [route_faults final]
    puts $summary [format "%-28s %10d" nets_rerouted [llength $rerouted]]
    puts $summary [format "%-28s %10d" violations_final [dict get $final violations]]
    puts $summary [format "%-28s %10d" wiring_faults_final [dict get $final faults]]
    close $summary
    set list [open $build/eco_rerouted.txt w]
    foreach name $rerouted { puts $list $name }
    close $list
    puts [exec cat $build/eco_swap.txt]
    if {[dict get $final violations] || [dict get $final faults]} {
        error "[dict get $final violations] router violations and [dict get $final faults] wiring faults are left (see $build/eco_final_drc.rpt)"
    }

    # final database
    set fillers {}
    foreach vt {R L} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
    }
    save_stage final
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/final.spef
} else {
    # timing of one top, mode and corner
    # The released top is timed with the released partition's views and the swapped one with the ECO
    # partition's, each on its own extraction; the swapped session then sets both side by side.
    if {[llength $corners] != 1} { error "the timing comparison takes one corner a session, not $corners" }
    set corner [lindex $corners 0]
    set top $::env(TIMING_TOP)
    set name $::env(TIMING_NAME)
    set mode $::env(TIMING_MODE)
    read_db $top/final.odb
    source $platform/setRC.tcl
    read_spef $top/final.spef
    read_constraints
    set_propagated_clock [all_clocks]

    # endpoint slacks
    set timing $build/timing
    file mkdir $timing
    set slacks {}
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2]
            foreach {line endpoint slack} [regexp -all -inline -line {^(\S+)\s.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
                set key [list $clock $check $endpoint]
                if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
            }
        }
    }
    if {![dict size $slacks]} { error "no endpoint was timed in $mode mode at $corner" }
    set out [open $timing/${name}_${mode}_$corner.txt w]
    dict for {key slack} $slacks { puts $out "$key $slack" }
    close $out

    # side by side with the released top
    if {$name ne "released"} {
        set released {}
        set file [open $timing/released_${mode}_$corner.txt]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 4} { error "unreadable line in released_${mode}_$corner.txt: $line" }
            dict set released [lrange $line 0 2] [lindex $line 3]
        }
        close $file
        set groups {}
        foreach key [lsort -unique [concat [dict keys $released] [dict keys $slacks]]] {
            dict lappend groups [lrange $key 0 1] [lindex $key 2]
        }
        # A fresh extraction of unchanged wires moves slacks by a few hundredths of a picosecond, so an
        # endpoint counts as moved from 0.1 ps on, or when it is timed on one side only.
        set out [open $timing/compare_${mode}_$corner.txt w]
        puts $out [format "%-6s %-6s %-20s %-6s %12s %12s %9s %9s %6s %10s  %s" mode corner clock check released_wns eco_wns delta endpoints moved worst_move worst_endpoint]
        dict for {group endpoints} $groups {
            lassign $group clock check
            set wns [dict create released "" eco ""]
            set moved 0
            set worst_move 0.0
            set worst_endpoint -
            foreach endpoint $endpoints {
                set key [list $clock $check $endpoint]
                if {![dict exists $released $key] || ![dict exists $slacks $key]} {
                    incr moved
                    set worst_endpoint "$endpoint (timed on one side only)"
                    continue
                }
                foreach {side slack} [list released [dict get $released $key] eco [dict get $slacks $key]] {
                    if {[dict get $wns $side] eq "" || $slack < [dict get $wns $side]} { dict set wns $side $slack }
                }
                set move [expr {[dict get $slacks $key] - [dict get $released $key]}]
                if {abs($move) >= 0.1} { incr moved }
                if {abs($move) > abs($worst_move)} {
                    set worst_move $move
                    set worst_endpoint $endpoint
                }
            }
            set figures {- - -}
            if {[dict get $wns released] ne "" && [dict get $wns eco] ne ""} {
                set figures [lmap value [list [dict get $wns released] [dict get $wns eco] [expr {[dict get $wns eco] - [dict get $wns released]}]] {
                    format %.2f $value
                }]
            }
            puts $out [format "%-6s %-6s %-20s %-6s %12s %12s %9s %9d %6d %10.2f  %s" \
                $mode $corner $clock $check {*}$figures [llength $endpoints] $moved $worst_move $worst_endpoint]
        }
        close $out
        puts [exec cat $timing/compare_${mode}_$corner.txt]
    }
}
