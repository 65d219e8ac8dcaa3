source [file join [file dirname [info script]] libraries.tcl]

read_db $build/floorplan.odb

# scan flop swap
# Each plain flop becomes the kit's scan flop of the same edge and drive, under its own name.
# The masters differ in pins, so the flop is made anew rather than swapped in place.
# SE joins scan_en and SI stays open until the chains are stitched by place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in [$block getName]" }
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} { error "no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# every flop must have a twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { error "[$inst getName] ($master) has no scan twin" }
}

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
