# Top global placement in the corridors
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/top_libraries.tcl
read_db $out_dir/2_scan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use

# the top routes signals on M2 to M7
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Spread the top's cells along the corridors at a lower density, to leave
# horizontal tracks for the buses that run past them.
set top_density 0.35
global_placement -timing_driven -routability_driven -density $top_density -pad_left 1 -pad_right 1
write_db $out_dir/3_gpl.odb
