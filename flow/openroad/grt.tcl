# Global routing and repair on its parasitics
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# route on the level's own layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/reports/grt_congestion.rpt

# repair on global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
repair_design
bound_b0_stages
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $out_dir/reports/grt_incremental_congestion.rpt
check_placement -verbose
global_connect

write_db $out_dir/5_grt.odb
write_guides $out_dir/5_grt.guide
