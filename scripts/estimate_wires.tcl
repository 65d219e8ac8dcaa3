set platform $::env(PLATFORM_DIR)
set layout $::env(FLAT_LAYOUT)
set spef $::env(FLAT_ESTIMATE)
if {![file exists $layout]} { error "no layout $layout" }

# technology, cells, banks and the partition outline
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(FLAT_MACRO_LEFS) { read_lef $lef }
read_def $layout

# units and cells for the estimate
# Wire resistance and capacitance are given in the library's units, which the first Liberty file sets.
foreach vt {LVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# wires from placement
# The top has no extraction before it is routed, so its nets are estimated from where the cells stand.
source $platform/setRC.tcl
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} { error "no estimate written to $spef" }
puts "estimate: $spef"
