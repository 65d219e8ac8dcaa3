source [file join [file dirname [info script]] libraries.tcl]

read_db $build/scan.odb

# taps
# Row pieces under 14 um, such as the plain channels between partitions, are dropped, so they
# carry routing only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

write_db $build/tap.odb
write_def $build/tap.def
