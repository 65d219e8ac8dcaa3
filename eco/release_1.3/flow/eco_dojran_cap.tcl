source [file join [file dirname [info script]] corners_dojran_cap.tcl]

# The functional round starts from the routed design; the shift round follows it with the shift
# constraints, whose hold paths into the partitions' scan and reset pins the functional round doesn't see.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set ::env(SDC) $::env(SHIFT_SDC)
    load_stage eco
} else {
    load_stage route
}
set_propagated_clock [all_clocks]

# export port paths
# As after the tree, the wires from the export ports back to their registers stay out of the repair:
# this session times the neighbours' clock at the slow corner's arrival at FF too, where sign-off
# takes each corner's own. Their hold is repaired in a round of its own below.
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

# repair on extracted wires
# Each round is routed and extracted again. Hold is aimed 5 ps past zero, so that fill and the final
# extraction don't take the last ends back over. In shift mode the aim is 20 ps: the partition's view
# is written from its functional constraints, and flat timing read its scan inputs 5 to 10 ps worse
# than the view did, while shift setup has hundreds of picoseconds to spare.
set hold_margin [expr {$mode eq "shift" ? 20 : 5}]
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
foreach net $port_paths { $net setDoNotTouch 0 }

# output hold against the neighbours at FF
# This round moves the neighbours' clock to its FF arrival and keeps it for the outputs' hold alone, so
# that the output paths are padded for the fast corner, whose miss on run 13 was the larger one (33.5
# against 21.0 ps), without the inputs and the outputs' setup being read against that arrival.
if {$mode eq "func"} {
    set neighbours [get_clocks core_clk_neighbours]
    set_clock_latency -source [dict get $::neighbours_arrival FF] $neighbours
    # With one latency for both corners, inputs launched at the FF arrival would read hold misses at SS
    # and be padded at the cost of their setup, so this round sees no input from the neighbours at all.
    set_false_path -from $neighbours
    set_false_path -setup -to $neighbours
    repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

set drc_report $build/eco_${mode}_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {[regexp -line {violation type} [exec cat $drc_report]]} { error "the repaired routes hold layout faults: $drc_report" }
check_antennas -report_file $build/eco_${mode}_antenna.txt

save_stage [expr {$mode eq "shift" ? "eco_shift" : "eco"}]
