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

# neighbours' paths out of the setup repair
# This session times the neighbours' clock at the slow corner's arrival at every corner, so the trigger and
# export ports' setup paths read up to 90 ps worse here than at sign-off (run 28's trial: land_valid -41.7 ps
# here, +48.2 ps at sign-off, SS). The repair goes by the worst end and stopped on them, leaving real misses
# inside the block, so their setup is left to sign-off in this stage.
proc neighbours_setup {command} {
    $command -setup -from [concat $::trigger_inputs $::export_inputs]
    $command -setup -to [get_clocks core_clk_neighbours]
}
if {$mode eq "func"} { neighbours_setup set_false_path }

# repair on extracted wires
# Each round is routed and extracted again. Hold is aimed 5 ps past zero, so that fill and the final
# extraction don't take the last ends back over. In shift mode the aim is 20 ps: the partition's view
# is written from its functional constraints, and flat timing read its scan inputs 5 to 10 ps worse
# than the view did, while shift setup has hundreds of picoseconds to spare.
set hold_margin [expr {$mode eq "shift" ? 20 : 5}]

# scan inputs
# Flat timing read the chain heads behind the scan_in pins up to 25 ps worse than this round, which sees
# the partitions through their views and picks its own reference register (run 28's layouts: -1.7 ps at FF
# into u_lane7's parser, and -5.4 ps into u_open_packets once the partitions padded their own scan inputs).
# Those pins reach only the first flop of each chain, so they get 20 ps more hold here.
if {$mode eq "shift"} {
    set_input_delay {*}$::outside -min -20 -add_delay [get_ports {scan_in[*]}]
}
# In the functional round the repair also reroutes late nets that went round obstacles and moves the
# clocks of late registers once only a narrow miss is left: on the layout with the partitions of 222 rows
# the rounds stopped at -23.3 ps at SS (wptr to u_walker.credits[3], a bank's read to a scrub address),
# and the new ways for 83 late nets that went round took that to -14.0 ps, which the next round closed.
set finish_args [expr {$mode eq "func" ? "-all_gains" : ""}]
repair_routed_timing {*}$finish_args -setup_margin 5 -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
foreach net $port_paths { $net setDoNotTouch 0 }
if {$mode eq "func"} { neighbours_setup unset_path_exceptions }

# input hold against the mean arrival
# The inputs' budgets count from the register nearest the mean core_clk arrival. This session picked that
# register when it read the constraints, on the routed estimates, and after extraction it sits later than
# the mean. On run 25 it launched the trigger inputs 10.7 ps later than sign-off at FF, whose extraction,
# by another version of the extractor, also put the worst input's capture clock 4.8 ps later; sign-off read
# hold misses of -2.5 ps at FF and -0.8 ps at TT where the back end's final report read +5.2 at worst. The
# inputs' earliest arrival is moved by this session's largest gap between the reference register and the
# mean, both midway between early and late, and by 12 ps more for the difference in extraction.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_inputs.spef
    foreach corner $corners {
        read_spef -corner $corner $build/eco_inputs.spef
    }
    # The constraints are read again on the extracted wires, so that the reference register is picked
    # from them: the one picked on the routed estimates stood 33.9 ps after the mean at SS once the
    # repair had moved late registers' clocks, and the pad of that gap's size put two more hold buffers
    # on exp_tready, whose setup then missed by 1.0 ps in flat timing.
    read_constraints
    set_propagated_clock [all_clocks]
    set input_pad 0.0
    set pad_report [open $build/eco_inputs.txt w]
    puts $pad_report [format "%-6s %12s %12s %12s" corner launch_ps mean_ps gap_ps]
    foreach corner $corners {
        set launch {}
        foreach delay {min max} {
            with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -from [get_clocks core_clk] -through [get_ports trig_valid] -to [get_clocks core_clk] -format full_clock_expanded -digits 3]
            if {![regexp -line {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] input external delay} $text -> budget time]} { error "no $delay input launch at $corner: $text" }
            lappend launch [expr {$time - $budget}]
        }
        set launch [expr {([lindex $launch 0] + [lindex $launch 1]) / 2}]
        set mean [mean_clock_arrival core_clk $corner]
        set gap [expr {$launch - $mean}]
        puts $pad_report [format "%-6s %12.1f %12.1f %12.1f" $corner $launch $mean $gap]
        set input_pad [expr {max($input_pad, $gap)}]
    }
    set input_pad [expr {$input_pad + 12.0}]
    puts $pad_report "inputs' earliest arrival moved by -[format %.1f $input_pad] ps"
    close $pad_report
    puts [exec cat $build/eco_inputs.txt]
    set_input_delay {*}$::outside -min [expr {-$input_pad}] -add_delay [concat $::trigger_inputs $::export_inputs]
}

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
    neighbours_setup set_false_path
    repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

set drc_report $build/eco_${mode}_drc.rpt
detailed_route -check_only -output_drc $drc_report
if {[regexp -line {violation type} [exec cat $drc_report]]} { error "the repaired routes hold layout faults: $drc_report" }
check_antennas -report_file $build/eco_${mode}_antenna.txt

save_stage [expr {$mode eq "shift" ? "eco_shift" : "eco"}]
