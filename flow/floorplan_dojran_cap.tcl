source [file join [file dirname [info script]] libraries.tcl]

read_verilog $build/synth.v
link_design dojran_cap
read_constraints

# outline
# Eight partitions set the width: each stands in a slot of one pitch, its width and a plain channel of
# 10.8 um, so the die is about eight pitches wide, with half a channel between the end partitions and
# the die edges. The pitch and the partitions' corners keep to a grid common to the sites and to the
# M3 and M5 tracks, the layers of the partition's pins and straps, so that the top's wires meet them on
# track; the end spaces grow to the next step of that grid. The height stacks the partition, the cell
# band, the ring banks and a north band of at least 64.8 um, and grows the north band until
# partitions, SRAMs and cells fill 52% of the core.
set margin 2.16
set band 15.12
# Four rows under the partitions, clear of the taps' 1.08 um halo, hold the lane ports' buffers
# straight below the lane pins, so that data and clock still reach the partition alike.
set lift 2.16
set north_band 64.8
set channel 10.8
set lane_master [[ord::get_db] findMaster cap_lane]
set ring_master [[ord::get_db] findMaster fakeram7_256x256]
proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set grid [$site getWidth]
foreach name {M3 M5} {
    set step [[[[ord::get_db] getTech] findLayer $name] getPitchX]
    set grid [expr {$grid * $step / [gcd $grid $step]}]
}
set grid [ord::dbu_to_microns $grid]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set pitch [expr {$grid * round(($lane_width + $channel) / $grid)}]
set end [expr {$grid * ceil(($pitch - $lane_width) / 2 / $grid - 1e-9)}]
set die_width [expr {7 * $pitch + $lane_width + 2 * $end}]
puts [format "outline: grid %.3f um, pitch %.3f um, ends %.3f um, width %.3f um" $grid $pitch $end $die_width]
set stack [expr {$lift + [ord::dbu_to_microns [$lane_master getHeight]] + $band + [ord::dbu_to_microns [$ring_master getHeight]] + $north_band}]

# Scan flops, taps and repair buffers added about half to the synthesized cell area at placement.
set cell_growth 1.5
set filled 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set filled [expr {$filled + $area}]
    } else {
        set filled [expr {$filled + $cell_growth * $area}]
    }
}
set core_height [expr {max($stack, $filled / (0.52 * ($die_width - 2 * $margin)))}]
set outline_height [expr {ceil((2 * $margin + $core_height) / 0.27) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $outline_height] -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$outline_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# outline limits
# The north band grows with the top's logic, so a larger netlist can push the die past the
# specification's area or out of its shape; stop here rather than at sign-off.
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
puts [format "outline: %.3f x %.3f um, %.0f um2, aspect %.3f" $die_width $die_height $die_area $aspect]
if {$die_area > 209000 || $aspect < 3.4 || $aspect > 3.6} {
    error [format "outline %.0f um2 at %.2f:1 leaves the limits (209,000 um2, 3.4 to 3.6)" $die_area $aspect]
}

proc lane_of {inst} {
    regexp {(\d+)} [$inst getName] -> number
    return $number
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# partitions in a row along the south edge, in lane order
set partition [lindex [instances_of cap_lane] 0]
set partition_width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set row_start [expr {($die_width - 7 * $pitch - $partition_width) / 2}]
foreach inst [instances_of cap_lane] {
    set lane [lane_of $inst]
    set x($lane) [expr {$row_start + $lane * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x($lane) [expr {$margin + $lift}]] -orientation R0
}

# ring banks above their partition
# A band of standard cells at least 14 um tall lies between. The left bank is mirrored so that both
# banks' pins face the channel of 19.9 um between them, which holds the lane's column logic and clock
# tap; the pair stands centred over its partition.
set bank_channel 19.9
set bank_y [expr {$margin + $lift + $partition_height + $band}]
set bank_width [ord::dbu_to_microns [[[lindex [instances_of fakeram7_256x256] 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex [instances_of fakeram7_256x256] 0] getMaster] getHeight]]
set bank_inset [expr {($partition_width - 2 * $bank_width - $bank_channel) / 2}]
foreach inst [instances_of fakeram7_256x256] { lappend banks([lane_of $inst]) $inst }
foreach lane [lsort -integer [array names banks]] {
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks($lane)] left right
    place_macro -macro_name [$left getName] -location [list [expr {$x($lane) + $bank_inset}] $bank_y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x($lane) + $partition_width - $bank_inset - $bank_width}] $bank_y] -orientation R0
}

# The gaps between neighbouring bank pairs take no cells: their rows are cut out, so that they carry
# routing only, as the gaps of 10.8 um did when the pair spanned its partition. They are wide enough
# for rows, and logic placed there reached its neighbours only over the banks: a first run put a fifth
# of the top's cells there, and global routes on those nets ran up to four times the distance.
set lanes [lsort -integer [array names x]]
set gaps {}
foreach lane [lrange $lanes 0 end-1] next [lrange $lanes 1 end] {
    lappend gaps [list [ord::microns_to_dbu [expr {$x($lane) + $partition_width - $bank_inset}]] [ord::microns_to_dbu [expr {$x($next) + $bank_inset}]]]
}
set band_low [ord::microns_to_dbu $bank_y]
set band_high [ord::microns_to_dbu [expr {$bank_y + $bank_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set kept {}
    set from [$box xMin]
    foreach gap $gaps {
        lassign $gap west east
        if {$east <= $from || $west >= [$box xMax]} continue
        lappend kept [list $from $west]
        set from $east
    }
    lappend kept [list $from [$box xMax]]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $kept {
        lassign $span west east
        set first [expr {int(ceil(double($west - $row_x) / $step))}]
        set last [expr {int(floor(double($east - $row_x) / $step))}]
        if {$last <= $first} continue
        odb::dbRow_create $block ${name}_[incr piece] $site [expr {$row_x + $first * $step}] $row_y $orient HORIZONTAL [expr {$last - $first}] $step
    }
}

# flow banks in facing pairs at the centre of the north band
set flow_banks [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} [instances_of fakeram7_256x32]]
set flow_width [ord::dbu_to_microns [[[lindex $flow_banks 0] getMaster] getWidth]]
set flow_height [ord::dbu_to_microns [[[lindex $flow_banks 0] getMaster] getHeight]]
set gap 10.8
set pair_width [expr {2 * $flow_width + $gap}]
set pairs [expr {[llength $flow_banks] / 2}]
set flow_x [expr {($die_width - $pairs * $pair_width - ($pairs - 1) * $gap) / 2}]
set north_band [expr {$bank_y + $bank_height}]
set flow_y [expr {$north_band + ($die_height - $margin - $north_band - $flow_height) / 2}]
foreach {left right} $flow_banks {
    place_macro -macro_name [$left getName] -location [list $flow_x $flow_y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$flow_x + $flow_width + $gap}] $flow_y] -orientation R0
    set flow_x [expr {$flow_x + $pair_width + $gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# lane pins straight under the partition's own lane pins, on M3 as there
foreach inst [instances_of cap_lane] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match lane_* [[$iterm getMTerm] getName]]} continue
        foreach bterm [$net getBTerms] {
            set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
            place_pin -pin_name [$bterm getName] -layer M3 -location [list $pin_x 0] -force_to_die_boundary
        }
    }
}

# other pins
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {exp_* core_rst_n}] -region top:[expr {$centre - 20}]-[expr {$centre + 20}]
# The trigger block sits at the east end of the north band, so its pins stay beside that band
# rather than beside lane 7's bank column, where only a narrow strip of rows could take them.
set_io_pin_constraint -pin_names [get_ports {trig_*}] -region [format "right:%.3f-%.3f" $north_band [expr {$die_height - $margin}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage floorplan
