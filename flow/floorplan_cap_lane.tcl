source [file join [file dirname [info script]] libraries.tcl]

read_verilog $build/synth.v
link_design cap_lane
read_constraints

# outline
# 95.04 um wide (1,760 sites, 110 lane-pin pitches of 0.864 um), so that eight partitions and their
# channels span a top of about 3.5:1. The height is derived from the placed cell area: 17,200 cells at
# synthesis, with scan flops, taps and placement's repair buffers, filled 55.0% of 234 rows (3,303 um2),
# so 222 rows of 0.27 um bring the partition to 58% at a FIFO depth of 6, on 5,697 um2; an even count
# keeps the top's rows above the partition in their order.
set die_width 95.04
set die_height [expr {222 * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lane pins
# The ddr group sits under the capture flops in bit order, with its clock in the middle so that
# the clock and every bit run alike; the top repeats this pitch under each partition.
# Edge pins are on M3 (north and south) and M4 (west and east), which carry no power straps in the
# partition, so no pin lands on the M5 grid that is built later.
set lane_pitch 0.864
set lane_pins [list lane_rst_n]
for {set bit 0} {$bit < 8} {incr bit} { lappend lane_pins "lane_data\[$bit\]" }
lappend lane_pins lane_fclk
for {set bit 8} {$bit < 16} {incr bit} { lappend lane_pins "lane_data\[$bit\]" }
lappend lane_pins lane_frame
set first [expr {$die_width / 2 - $lane_pitch * ([llength $lane_pins] - 1) / 2}]
foreach name $lane_pins {
    set port [get_ports $name]
    place_pin -pin_name [get_full_name $port] -layer M3 -location [list $first 0] -force_to_die_boundary
    set first [expr {$first + $lane_pitch}]
}

# north pins
# The ring write bus goes up the channel between the lane's two banks, so it takes the middle
# of the north edge around the core clock, which comes down that channel.
# The grid's M5 straps stand in pairs every 3.24 um from 0.864 um, 0.672 um wide, and each pair
# lands on the edge rails by a stack of vias whose M3 and M4 pads would short a pin there: the
# north edge is closed to pins over every pair, and the core clock takes the middle of the gap
# east of the centre.
set strap_offset 0.864
set strap_pitch 3.24
set strap_pair 0.672
set strap_keepout 0.25
set closed {}
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend closed -exclude [format "top:%.3f-%.3f" [expr {max(0, $x - $strap_keepout)}] [expr {min($die_width, $x + $strap_pair + $strap_keepout)}]]
}
set centre [expr {$die_width / 2}]
set gap 0
while {$strap_offset + $strap_pitch * $gap + $strap_pair + ($strap_pitch - $strap_pair) / 2 < $centre} { incr gap }
set clock_x [expr {$strap_offset + $strap_pitch * $gap + $strap_pair + ($strap_pitch - $strap_pair) / 2}]
place_pin -pin_name core_clk -layer M3 -location [list $clock_x $die_height] -force_to_die_boundary
# The ring group takes 39 um about the centre, the flow and reset group the rest to the west and the
# register group the rest to the east, each 1 um clear of its neighbour and of the corners.
set ring_half 19.5
set ring_west [expr {$centre - $ring_half}]
set ring_east [expr {$centre + $ring_half}]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region [format "top:%.3f-%.3f" $ring_west $ring_east]
set_io_pin_constraint -pin_names [get_ports {flow_* core_rst_n lane_id*}] -region [format "top:1-%.3f" [expr {$ring_west - 1}]]
set_io_pin_constraint -pin_names [get_ports {cfg_* reg_*}] -region [format "top:%.3f-%.3f" [expr {$ring_east + 1}] [expr {$die_width - 1}]]

# scan pins
# The west group stands at the lane pins' pitch from 2.16 um above the south-west corner. Packed two
# tracks apart in the corner, as place_pins put them, the top's via onto one pin met the abstract's
# cover of its neighbours, one spacing fault at every partition.
set west_y 2.16
foreach port [concat [get_ports {scan_clk scan_mode scan_en}] [lsort -dictionary [get_ports {scan_in*}]]] {
    place_pin -pin_name [get_full_name $port] -layer M4 -location [list 0 $west_y] -force_to_die_boundary
    set west_y [expr {$west_y + $lane_pitch}]
}
# The east group stands at the same pitch about the middle of the east edge. The strap pair nearest that
# edge reaches over it, and its via stacks put M3 and M4 pads on the rails there, so each output takes
# the M4 track nearest its slot that stands at least 0.1 um clear of every rail: the pin placer, free
# on that edge, put one on a rail's track, and the router left four end-of-line faults against the pad.
set rail_pitch 0.27
set rail_clear 0.1
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set clear_tracks {}
foreach y [$tracks getGridY] {
    set y [ord::dbu_to_microns $y]
    set off [expr {fmod($y, $rail_pitch)}]
    if {min($off, $rail_pitch - $off) >= $rail_clear} { lappend clear_tracks $y }
}
set outputs [lsort -dictionary [get_ports {scan_out*}]]
set east_y [expr {$die_height / 2 - $lane_pitch * ([llength $outputs] - 1) / 2}]
foreach port $outputs {
    set best [lindex $clear_tracks 0]
    foreach y $clear_tracks {
        if {abs($y - $east_y) < abs($best - $east_y)} { set best $y }
    }
    place_pin -pin_name [get_full_name $port] -layer M4 -location [list $die_width $best] -force_to_die_boundary
    set east_y [expr {$east_y + $lane_pitch}]
}

place_pins -hor_layers M4 -ver_layers M3 {*}$closed

save_stage floorplan
