source [file join [file dirname [info script]] libraries.tcl]

read_db $build/place.odb

# timing view of this corner
# The view is written from constraints without the port drivers, since the top's own drivers
# come in front of these pins; one corner a session, so no corner's delays leak into another.
set constraints [open $::env(SDC)]
set plain [open $build/abstract.sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $plain $line }
}
close $constraints
close $plain
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name cap_lane_$corner $build/cap_lane_$corner.lib

# layout view, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/cap_lane.lef
}
