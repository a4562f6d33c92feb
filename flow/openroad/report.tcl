# Placed timing, cell list and layout picture
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  source [file dirname [info script]]/top_libraries.tcl
} else {
  source [file dirname [info script]]/libraries.tcl
}
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $out_dir/reports

# measure setup at the slow corner and hold at the fast one
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_wns [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene $ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/hold_ff.rpt
report_checks -scenes ss -path_delay max -group_path_count 40 -format end > $reports/setup_ss_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# find the worst setup slack of the B0 stage, over every path group of it
source [file dirname [info script]]/repair_procs.tcl
proc worst_b0_stage {level} {
  set worst 1e9
  foreach group [b0_stage_groups $level] {
    foreach path [find_timing_paths {*}[lindex $group 1] -scenes ss -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return [format %.0f $worst]
}
if {$level eq "pbm_bank"} {
  set b0_name b0_arbiter_slack_ps
  set b0_slack [worst_b0_stage $level]
} elseif {$level eq "pbm_tally"} {
  set b0_name b0_compare_slack_ps
  set b0_slack [worst_b0_stage $level]
}

# write the figures
set summary [open $reports/timing.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "FIGURE setup_wns_ss_ps %.0f" $setup_wns]
  puts $channel [format "FIGURE setup_tns_ss_ps %.0f" $setup_tns]
  puts $channel [format "FIGURE hold_wns_ff_ps %.0f" $hold_wns]
  puts $channel [format "FIGURE hold_tns_ff_ps %.0f" $hold_tns]
  if {[info exists b0_name]} {
    puts $channel "FIGURE $b0_name $b0_slack"
  }
}
close $summary

# list every instance for the utilization and Vt checks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $reports/instances.tsv w]
set core [$block getCoreArea]
puts $listing [format "# core_um2 %.3f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
puts $listing [format "# spare_share %.3f" $spare_share]
puts $listing "name\tmaster\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $listing [format "%s\t%s\t%s\t%.5f" [$inst getName] [$master getName] [$master getType] $area]
}
close $listing
report_design_area

# route globally to see congestion, on the layers the level owns
if {$level eq "pbm"} {
  set max_routing_layer M7
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/congestion.rpt

# Sum the overflow of every congested edge. The router writes the file only
# when congestion remains, and every entry must carry its overflow.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set stream [open $reports/congestion.rpt]
  set text [read $stream]
  close $stream
  set entries [regexp -all {violation type:} $text]
  set amounts [regexp -all -inline {overflow:([0-9]+)} $text]
  if {$entries == 0 || [llength $amounts] != 2 * $entries} {
    error "cannot read the overflow of $entries entries in $reports/congestion.rpt"
  }
  foreach {match amount} $amounts {
    incr overflow $amount
  }
}

# add the congestion figure
set summary [open $reports/timing.rpt a]
foreach channel [list stdout $summary] {
  puts $channel "FIGURE global_route_overflow $overflow"
}
close $summary

# write a DEF for the picture
write_def $out_dir/3_place.def
