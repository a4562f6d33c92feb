# Clock insertion delay and skew of one level
#
# Run in openroad, one corner a session:
#   LEVEL=pbm_bank CORNER=ss INSERTION_PS=... SKEW_PS=... openroad -exit -no_init scripts/clock_tree.tcl
# INSERTION_PS is the partitions' common insertion-delay target at SS, with
# INSERTION_TOLERANCE_PS either side; SKEW_PS bounds the spread of register
# arrivals of each clock. The last line is PASS or FAIL.
set level $::env(LEVEL)
set corner $::env(CORNER)
set root [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set repository [file normalize [file dirname [info script]]/..]
set failures 0
puts "clock tree of $level at $corner"

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach path [list $root/$level/final.odb $root/$level/final.spef] {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
}

# one corner's views, the partitions' too at the top
set ::env(CORNERS) $corner
set out_dir $root/$level
if {$level eq "pbm"} {
  source $repository/flow/openroad/top_libraries.tcl
} else {
  source $repository/flow/openroad/libraries.tcl
}
read_db $root/$level/final.odb
set ::clock_tree_built 1
read_sdc $repository/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $root/$level/final.spef

# register arrivals of each clock; the top's partitions are macros here and count apart
set skew_limit [expr {$::env(SKEW_PS) * 1.0}]
set latencies [::clock_arrival::latencies]
if {[dict size $latencies] == 0} {
  fail "no register has a propagated clock"
}
set partition_pins {}
set means {}
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    # a hardened partition's clock pin is no register of this level
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set partition_pins $clock [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
      continue
    }
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  if {[llength $times] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "FIGURE clock_%s_%s_%s_insertion_ps min %.1f mean %.1f max %.1f (%d registers)" \
    $level $clock $corner $low $mean $high [llength $times]]
  puts [format "FIGURE clock_%s_%s_%s_skew_ps %.1f" $level $clock $corner [expr {$high - $low}]]
  if {$high - $low > $skew_limit} {
    fail [format "%s arrivals spread %.1f ps, over %.1f" $clock [expr {$high - $low}] $skew_limit]
  }

  # the partitions' core clock is built to one insertion delay at SS
  if {$level ne "pbm" && $clock eq "clk" && $corner eq "ss" && [info exists ::env(INSERTION_PS)]} {
    set target [expr {$::env(INSERTION_PS) * 1.0}]
    set tolerance [expr {$::env(INSERTION_TOLERANCE_PS) * 1.0}]
    if {abs($mean - $target) > $tolerance} {
      fail [format "mean insertion %.1f ps, target %.1f +- %.1f" $mean $target $tolerance]
    }
  }
}

# At the top, the registers of each partition see the clock at the
# partition's pin plus the partition's own mean insertion, read from its
# clock_CORNER.log of this target. The top's own registers' mean must lie
# within MATCH_PS (20 ps) of each partition's.
if {$level eq "pbm"} {
  set match [expr {[info exists ::env(MATCH_PS)] ? $::env(MATCH_PS) * 1.0 : 20.0}]
  dict for {clock pins} $partition_pins {
    set top_mean [dict get $means $clock]
    dict for {name arrival} $pins {
      set inst [lindex [split $name /] 0]
      set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
      set report $root/$master/reports/clock_$corner.log
      set inside ""
      if {[file exists $report]} {
        set stream [open $report]
        regexp "FIGURE clock_${master}_${clock}_${corner}_insertion_ps min \\S+ mean (\\S+)" [read $stream] -> inside
        close $stream
      }
      if {$inside eq ""} {
        fail "no mean insertion of $master's $clock at $corner in $report"
        continue
      }
      set total [expr {$arrival + $inside}]
      puts [format "FIGURE clock_pbm_%s_%s_%s_registers_ps %.1f (pin %.1f, inside %.1f), top's registers %.1f" \
        $inst $clock $corner $total $arrival $inside $top_mean]
      if {abs($total - $top_mean) > $match} {
        fail [format "%s's registers see %s at %.1f ps, the top's at %.1f, over %.1f apart" \
          $inst $clock $total $top_mean $match]
      }
    }
  }
}

# the macros' clock pins against the registers' mean
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "FIGURE clock_%s_macro_pin %s %s ps" $level [get_full_name $pin] $arrival]
  }
}

if {$failures > 0} {
  puts "FAIL: clock tree of $level at $corner, $failures failures"
  exit 1
}
puts "PASS: clock tree of $level at $corner"
