source [file join [file dirname [info script]] corners_dojran_cap.tcl]

set ::clock_tree_built 1
load_stage eco_shift
set_propagated_clock [all_clocks]

# fill
# Every row is filled, decap first, in both flavours: a gap beside a cell of one flavour takes a filler of the same.
set fillers {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# final database
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# timing on extracted wires
# The timer takes the extraction only through a SPEF file, read for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
report_corners $build/final_timing.txt
file delete $build/final_latency.txt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $build/final_latency.txt
    report_clock_skew -corner $corner -digits 1 >> $build/final_latency.txt
}
file delete $build/final_neighbours.txt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -to [get_clocks core_clk_neighbours] -format full_clock_expanded -digits 1 >> $build/final_neighbours.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
report_design_area > $build/final_area.txt
puts [exec cat $build/final_area.txt]
