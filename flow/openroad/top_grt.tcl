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
# The partitions' views carry no slew limit on their pins, so repair never saw
# the far end of a net into a partition: P6's route read 843.7 ps at
# u_tally/freed_valid[0], after 281 ps of wire from place6352 (BUFx4f, 82.8 ps
# at its own pin). Hold every pin to the cell library's limit.
set_max_transition 320 [current_design]

# Route the top's clock on M4 to M7. On M2 and M3 the trunk's drop from the
# north corridor to a south tap took 282 ps where the M5 estimate had 30.
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Legalize once ahead of routing: the resizer's buffer insertion below
# places each buffer through the detailed placer, which crashes unless it has
# run in the session.
detailed_placement
pin_access
global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/reports/grt_congestion.rpt

# Pad the roots again on global-route parasitics. The tree stage balanced
# them on its estimate of M5 wires, and the routed trunk and leaf trees come
# out tens of picoseconds apart.
estimate_parasitics -global_routing
source [file dirname [info script]]/clock_procs.tcl
set roots [clock_roots]
proc refresh_routes {} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set latest [lindex [lsort -real -decreasing -index 1 [lmap root $roots {list $root [root_arrival $root]}]] 0 0]
set sinks [root_sinks [lindex $latest 2]]
set late [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks {list $sink [ss_arrival $sink]}]] 0 0]
report_checks -path_delay max -through [get_pins $late] -format full_clock_expanded \
  -fields {cap slew fanout} -digits 1 > $out_dir/reports/grt_clock_latest.rpt
global_route -start_incremental
lassign [balance_roots $roots clkbuf_grt_balance 5.0 refresh_routes 4 insert_delay_resizer] target count
refresh_routes
global_route -end_incremental
estimate_parasitics -global_routing
foreach root $roots {
  puts [format "root %s: %.1f ps after padding" [lindex $root 3] [root_arrival $root]]
}
puts [format "FIGURE top_grt_clock_target_ss_ps %.1f with %d balance buffers" $target $count]

# Repair on global-route parasitics, timing each step: with the trunk the
# top's registers and the partitions' see one insertion delay, so hold
# repair meets tens of picoseconds rather than the 289 ps of an unbalanced tree.
# Repair slew and capacitance with a fifth in hand, and setup to 40 ps: on the
# first top routed on the partitions' final views, detailed routing left four
# nets over the slew limit and setup 38 ps short in the reorder buffers where
# global-route repair had met them. Hold is repaired to 20 ps, since the same
# run routed ended 18 ps short on u_ingress.grant_bank[0] where global-route
# repair had left 8 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach {step command} {
  design {repair_design -slew_margin 20 -cap_margin 20}
  setup {set_case_analysis 0 [get_ports {scan_en test_mode}]; repair_timing -setup -setup_margin 40 -skip_pin_swap}
  hold {repair_hold 20}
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
