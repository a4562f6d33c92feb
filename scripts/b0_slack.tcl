# Setup slack of a partition's B0 stage on its routed database
#
# Run in openroad: LEVEL=pbm_bank openroad -exit -no_init scripts/b0_slack.tcl
# Reads build/LEVEL/final.odb and final.spef (or B0_ROOT), times func mode at
# SS with propagated clocks, and asks at least B0_MARGIN_PS (300) on every path
# through the bank's arbiter or into the tally's compare. The last line is PASS
# or FAIL.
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

# the arbiter's own stage in a bank, the compare stage's inputs in the tally
set stages {pbm_bank {u_arbiter.* {-from -to}} pbm_tally {u_compare.* {-to}}}
if {![dict exists $stages $level]} {
  puts "FAIL: $level has no B0 stage"
  exit 1
}
lassign [dict get $stages $level] pattern directions
set registers [get_cells -quiet $pattern]
if {[llength $registers] == 0} {
  puts "FAIL: no cell matches $pattern"
  exit 1
}
set worst ""
foreach direction $directions {
  foreach path [find_timing_paths $direction $registers -path_delay max -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
}
if {$worst eq ""} {
  puts "FAIL: no timed path through $pattern"
  exit 1
}
report_checks -path_delay max [lindex $directions 0] $registers -format full_clock_expanded -digits 1
puts [format "FIGURE b0_%s_slack_ss_ps %.1f (%d cells in %s)" $level $worst [llength $registers] $pattern]
if {$worst < $margin} {
  puts [format "FAIL: B0 stage slack %.1f ps, under %.1f ps" $worst $margin]
  exit 1
}
puts "PASS"
