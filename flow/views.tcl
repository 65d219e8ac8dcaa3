# The top reads its banks' and partitions' views as well.
if {$::env(LEVEL) eq "dojran_cap"} {
    source [file join [file dirname [info script]] corners_dojran_cap.tcl]
} else {
    source [file join [file dirname [info script]] corners.tcl]
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
if {[llength $corners] != 1} { error "views are written one corner a session, not for $corners" }
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

read_db $build/final.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# constraints without the port drivers
# The timer counts a clock port's driving cell into every arc, and the top drives these pins itself.
set constraints [open $::env(SDC)]
set plain [open $views/${level}_$corner.sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $plain $line }
}
close $constraints
close $plain
set ::env(SDC) $views/${level}_$corner.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The constraints as the timer holds them, with the helper's figures resolved for this corner, go to
# the chip, whose tools do not have the helper.
write_sdc -no_timestamp $views/${level}_$corner.resolved.sdc

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
    # A fully blocked layer would cover the edge pins too, and the router above then shorts every wire
    # that reaches them: the abstract keeps its shapes in detail within 1 um of the edge.
    write_abstract_lef -edge_detail 1.0 $views/$level.lef
}
