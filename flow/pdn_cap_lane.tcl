source [file join [file dirname [info script]] libraries.tcl]

read_db $build/tap.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# grid
# The partition ends on M5, and its M5 straps are the pins that the top's M6 mesh lands on.
define_pdn_grid -name partition -voltage_domains Core -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.216 -spacing 0.24 -pitch 3.24 -offset 0.864 -extend_to_boundary
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build/pdn.odb
write_def $build/pdn.def
