# Global placement
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
read_db $out_dir/2_scan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

# keep the B0 stage's nets by name
keep_b0_stage_nets

# route on the partition's own layers only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# place, timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $out_dir/3_gpl.odb
