source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several loaded, every view takes the slow clock-to-output.
if {[llength $corners] != 1} { error "views are written one corner a session, not for $corners" }
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

read_db $build/final.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cap_lane_$corner.spef
read_spef $views/cap_lane_$corner.spef

# constraints without the port drivers
# The timer counts a clock port's driving cell into every arc, and the top drives these pins itself.
set constraints [open $::env(SDC)]
set plain [open $views/cap_lane_$corner.sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $plain $line }
}
close $constraints
close $plain
set ::env(SDC) $views/cap_lane_$corner.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name cap_lane_$corner $views/cap_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cap_lane.lef
}
