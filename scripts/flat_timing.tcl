# Flat timing across the hierarchy
#
# Run in sta, one corner and one mode a session:
#   CORNER=ss MODE=func FLAT_ROOT=build sta -exit -no_init scripts/flat_timing.tcl
# It reads the netlists and parasitics that each level's sign-off run wrote.
# Setup is judged at ss and hold at ff. The last line is PASS or FAIL.
set corner $::env(CORNER)
set mode $::env(MODE)
set root [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build/signoff"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set repository [file normalize [file dirname [info script]]/..]
set side [dict get {ss max ff min} $corner]
set failures 0
puts "flat timing: $mode mode at $corner, $side paths, databases in $root"

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
  return $path
}

# read the kit and macro views of this corner, as the flow does
set ::env(CORNERS) $corner
source [need $repository/flow/openroad/libraries.tcl]

# Read every level's routed netlist and link the whole block. With
# FLAT_SOURCE=flow the flow's own netlists and single-corner extraction
# stand in for those of the sign-off runs.
set flow_views [expr {[info exists ::env(FLAT_SOURCE)] && $::env(FLAT_SOURCE) eq "flow"}]
proc netlist_of {level} {
  global root flow_views
  return [expr {$flow_views ? "$root/$level/final.v" : "$root/$level/layout/final.v"}]
}
proc parasitics_of {level} {
  global root flow_views corner
  return [expr {$flow_views ? "$root/$level/final.spef" : "$root/$level/parasitics/[string toupper $corner].spef"}]
}
foreach level {pbm_bank pbm_tally pbm} {
  puts "reading [netlist_of $level]"
  read_verilog [need [netlist_of $level]]
}
link_design pbm

# read the top's parasitics and each partition copy's own
set instances {u_bank0 pbm_bank u_bank1 pbm_bank u_bank2 pbm_bank u_bank3 pbm_bank u_tally pbm_tally}
puts "reading [parasitics_of pbm]"
read_spef [need [parasitics_of pbm]]
foreach {instance level} $instances {
  puts "reading [parasitics_of $level] for $instance"
  read_spef -path $instance [need [parasitics_of $level]]
}

# constrain with the built tree
set ::clock_tree_built 1
read_sdc [need $repository/constraints/pbm.$mode.sdc]
set_propagated_clock [all_clocks]

# Every net that has loads must carry parasitics. A SPEF read onto the wrong
# copy leaves its nets bare, which would read as optimistic timing. Outputs
# that drive nothing, such as the spare gates', have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
} else {
  set loaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "bare" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$section ne "bare" || $name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts "parasitics: $bare drivers without, $loaded of them with loads; $partial partly without"
  if {$loaded + $partial > 0} {
    fail "$loaded loaded drivers without parasitics and $partial partly without"
  }
}

# worst slack at every endpoint, grouped by partition copy
set worst {}
set count {}
set negative 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack > 1e9} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_bank\d|u_tally)/} $name -> part] ? $part : "top"}]
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $name]
  }
  if {$slack < 0} {
    incr negative
  }
}
if {[dict size $worst] == 0} {
  fail "no timed endpoint"
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack name
  puts [format "FIGURE flat_%s_%s_%s_worst_ps %.1f (%d endpoints, worst at %s)" \
    $mode $corner $group $slack [dict get $count $group] $name]
}
puts [format "FIGURE flat_%s_%s_negative_endpoints %d" $mode $corner $negative]

# the worst path in full
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {$negative > 0} {
  fail "$negative endpoints miss $side timing"
}

# clock arrival at the registers of each copy and of the top
foreach clock [all_clocks] {
  set name [get_name $clock]
  set by_group {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $name] {
    set group [expr {[regexp {^(u_bank\d|u_tally)/} [get_full_name $pin] -> part] ? $part : "top"}]
    dict lappend by_group $group [expr {[dict get $corners $corner] * 1e12}]
  }
  set means {}
  foreach group [lsort [dict keys $by_group]] {
    set times [dict get $by_group $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $mean
    puts [format "FIGURE flat_clock_%s_%s_%s_ps min %.1f mean %.1f max %.1f (%d registers)" $name $corner $group \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  if {[llength $means] > 1} {
    puts [format "FIGURE flat_clock_%s_%s_mean_spread_ps %.1f" $name $corner \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }

  # At SS the top's registers must see clk within 20 ps of each partition's
  # mean, and spread no wider than the widest partition.
  if {$name eq "clk" && $corner eq "ss" && [dict exists $by_group top]} {
    set top_times [dict get $by_group top]
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    set top_spread [expr {[tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$top_times]}]
    set widest 0.0
    foreach group [dict keys $by_group] {
      if {$group eq "top"} {
        continue
      }
      set times [dict get $by_group $group]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
      if {abs($top_mean - $mean) > 20.0} {
        fail [format "the top's registers see clk at %.1f ps, %s's at %.1f ps" $top_mean $group $mean]
      }
    }
    puts [format "FIGURE flat_clock_clk_ss_top_spread_ps %.1f (widest partition %.1f)" $top_spread $widest]
    if {$top_spread > $widest} {
      fail [format "the top's clk arrivals spread %.1f ps, wider than a partition's %.1f ps" $top_spread $widest]
    }
  }
}

if {$failures > 0} {
  puts "FAIL: flat timing, $mode mode at $corner, $failures failures"
  exit 1
}
puts "PASS: flat timing, $mode mode at $corner"
