# Top global routing and repair on its parasitics
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/top_libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
set max_routing_layer M7
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# Route the top's clock on M4 to M7. On M2 and M3 the trunk's drop from the
# north corridor to a south tap took 282 ps where the M5 estimate had 30.
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/reports/grt_congestion.rpt

# Repair on global-route parasitics, timing each step: with the trunk the
# top's registers and the partitions' see one insertion delay, so hold
# repair meets tens of picoseconds rather than the 289 ps of an unbalanced tree.
estimate_parasitics -global_routing
foreach {step command} {
  design {repair_design}
  setup {repair_timing -setup -skip_pin_swap}
  hold {repair_hold $hold_margin}
} {
  set start [clock seconds]
  eval $command
  puts [format "FIGURE top_grt_repair_%s_s %d" $step [expr {[clock seconds] - $start}]]
}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $out_dir/reports/grt_incremental_congestion.rpt
check_placement -verbose
global_connect

write_db $out_dir/5_grt.odb
write_guides $out_dir/5_grt.guide
