# Setup slack of a partition's B0 stage on its routed database
#
# Run in openroad: LEVEL=pbm_bank openroad -exit -no_init scripts/b0_slack.tcl
# Reads build/LEVEL/final.odb and final.spef (or B0_ROOT), times func mode at
# SS with propagated clocks, and asks at least B0_MARGIN_PS (300) on every path
# of the B0 stage: in a bank through each grant of the arbiter and from or to
# its flop, in the tally through the admission verdict and into the compare
# stage's flops (b0_stage_groups in flow/openroad/repair_procs.tcl). It prints
# the worst slack of each group and of the stage. The last line is PASS or
# FAIL.
set level $::env(LEVEL)
set root [expr {[info exists ::env(B0_ROOT)] ? $::env(B0_ROOT) : "build"}]
set margin [expr {[info exists ::env(B0_MARGIN_PS)] ? $::env(B0_MARGIN_PS) : 300.0}]
set repository [file normalize [file dirname [info script]]/..]
set sdc [expr {[info exists ::env(B0_SDC)] ? $::env(B0_SDC) : "$repository/constraints/$level.func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach path [list $root/$level/final.odb $root/$level/final.spef $sdc] {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
}

# slow corner only
set ::env(CORNERS) ss
source $repository/flow/openroad/libraries.tcl
read_db $root/$level/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $root/$level/final.spef

# the stage's path groups, found by net and cell names
source $repository/flow/openroad/repair_procs.tcl
if {[catch {b0_stage_groups $level} groups]} {
  puts "FAIL: $groups"
  exit 1
}
set worst ""
foreach group $groups {
  lassign $group name options
  set group_worst ""
  foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$group_worst eq "" || $slack < $group_worst} {
      set group_worst $slack
    }
  }
  if {$group_worst eq ""} {
    puts "FAIL: no timed path $name"
    exit 1
  }
  puts [format "FIGURE b0_%s_slack_ss_ps %.1f (%s)" $level $group_worst $name]
  if {$worst eq "" || $group_worst < $worst} {
    set worst $group_worst
    set worst_options $options
    set worst_name $name
  }
}
report_checks -path_delay max {*}$worst_options -format full_clock_expanded -digits 1
puts [format "FIGURE b0_%s_slack_ss_ps %.1f (worst, %s)" $level $worst $worst_name]
if {$worst < $margin} {
  puts [format "FAIL: B0 stage slack %.1f ps, under %.1f ps" $worst $margin]
  exit 1
}
puts "PASS"
