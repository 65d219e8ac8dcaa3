source [file join [file dirname [info script]] libraries.tcl]

load_stage global_place

# legalisation
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# gates of the flow
source [file join [file dirname [info script]] checks.tcl]
check_constraints
check_crossings
check_macros
check_supplies

# reports
estimate_parasitics -placement
report_slack_by_clock $build/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.txt
report_design_area > $build/place_area.txt

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
