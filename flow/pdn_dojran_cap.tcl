source [file join [file dirname [info script]] libraries.tcl]

read_db $build/tap.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# Rails on M1 and M2, M5 straps between the macros, a mesh on M6 and M7, and M8 and M9 for power only. The cut pitches keep the
# via arrays between M6 and M7 and between M8 and M9 at the spacing that the kit's rules ask.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.24 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.92 -offset 6.48
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 32.4 -offset 8.1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 straps meet the M6 mesh above them
define_pdn_grid -name partitions -voltage_domains Core -macro -cells cap_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

# banks: M4 pins, crossed by M5 straps that reach the mesh
define_pdn_grid -name banks -voltage_domains Core -macro -cells {fakeram7_256x256 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.24 -pitch 4.32 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build/pdn.odb
write_def $build/pdn.def
