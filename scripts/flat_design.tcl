set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set netlist_only [expr {[info exists netlist_only] && $netlist_only}]
set top_spef $::env(FLAT_SPEF)
set block $::env(FLAT_BLOCK)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc $::env(FLAT_SDC_$mode)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set inputs [expr {$netlist_only ? $netlists : [concat $netlists $top_spef $block_spef $sdc]}]
foreach input $inputs {
    if {![file readable $input]} { error "missing input $input" }
}
if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }

# cells of every flavour
# SLVT is read too, so that a netlist that uses it still links.
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# banks
# They have a typical view only; the constraints derate it by 10% at both corners.
foreach ram {fakeram7_256x256 fakeram7_256x32} {
    read_liberty $lib_dir/$ram.lib
}

# both levels
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# figures and misses of a check
set misses {}
proc report_line {file text} {
    puts $text
    puts $file $text
}
if {$netlist_only} return

# parasitics
# A warning here means a net or pin of the file has no match in the netlist, so it stops the run.
proc read_parasitics {file args} {
    with_output_to_variable messages { read_spef {*}$args $file }
    puts -nonewline $messages
    if {[regexp -nocase -line {^\[?warning.*$} $messages line]} { error "$file does not match the netlist: $line" }
}
read_parasitics $top_spef
set copies [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $copies]} { error "no copy of $block in $top" }
foreach copy $copies {
    read_parasitics $block_spef -path [get_full_name $copy]
}
puts "parasitics: $top_spef, $block_spef on [llength $copies] copies of $block"

# every loaded net annotated
# Tie cells drive constants, and a driver without loads (a spare adder output) has nothing to time.
with_output_to_variable messages { report_parasitic_annotation -report_unannotated }
set bare {}
set sections 0
foreach line [split $messages \n] {
    if {[string match Found* $line]} {
        incr sections
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set driver [get_pins $name]
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set net [get_nets -quiet -of_objects $driver]
    }
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} continue
    lappend bare $name
}
if {$sections != 2} { error "annotation report not understood" }
if {[llength $bare]} { error "[llength $bare] loaded nets have no or partial parasitics, first [lindex $bare 0]" }

# constraints
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -nocase -line {^\[?warning.*$} $messages line]} { error "$sdc: $line" }
set_propagated_clock [all_clocks]

# active clock edge of a flop, from its cell name
proc flop_edge {cell} {
    set name [get_property $cell ref_name]
    if {[regexp {^(S?DFFH|SDFH|ASYNC_DFFH)} $name]} { return rise }
    if {[regexp {^(S?DFFL|SDFL)} $name]} { return fall }
    error "[get_full_name $cell] is a $name, whose clock edge is not known"
}

