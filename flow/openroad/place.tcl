# Repair and detailed placement
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $out_dir/3_gpl.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Free scan_en, which both modes hold constant, so that repair buffers its tree.
unset_case_analysis [get_ports scan_en]

# fix slew, capacitance and fanout on placement parasitics
estimate_parasitics -placement
repair_design

# Hold scan_en at 0 again for setup repair, since its paths are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Repair the B0 stages to 300 ps of setup margin, since a metal-only change will
# add two gate levels on spares there. The bound serves repair alone: the
# report and sign-off read the SDC without it.
set b0_bound [expr {888.8 - 27.0 - 300.0}]
set b0_from [get_cells -quiet u_arbiter.*]
if {[llength $b0_from] > 0} {
  set_max_delay $b0_bound -from $b0_from
}
set b0_to [get_cells -quiet u_compare.*]
if {[llength $b0_to] > 0} {
  set_max_delay $b0_bound -to $b0_to
}

# repair setup on the same estimate, before legalization
repair_timing -setup -skip_pin_swap

# legalize with a free site beside each cell for pin access
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

write_db $out_dir/3_place.odb
