# Clock balancing of the top's tree stage

# The partitions' registers sit this far behind their clock pins at SS, since
# each partition's tree is built to it; the top's roots are padded to match.
set partition_insertion [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 300.0}]

# Follow each root's clock net down through buffers and gates to its registers.
proc root_sinks {iterm} {
  set found {}
  set pending {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      lappend pending [$output getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [$inst getName]/[[$load getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# The late SS arrival at each root's registers, or at a partition's pin plus
# its tree.
proc ss_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clk arrival at $pin_name"
  }
  return $arrival
}
# A partition's registers sit behind its pin by the mean insertion that its
# abstract stage measured at SS with the derates (VIEWS/PARTITION.clock), or
# by the common target with the late derate where there is no such file.
proc partition_insertion_ps {master} {
  global partition_insertion
  set views [expr {[info exists ::env(VIEWS_$master)] ? $::env(VIEWS_$master) : "build/$master"}]
  if {![file exists $views/$master.clock]} {
    return [expr {1.05 * $partition_insertion}]
  }
  set stream [open $views/$master.clock]
  set text [read $stream]
  close $stream
  if {![regexp {insertion_ss_ps ([0-9.]+)} $text -> value]} {
    error "no insertion_ss_ps in $views/$master.clock"
  }
  return $value
}
proc root_arrival {root} {
  lassign $root x y iterm name
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    set times {}
    foreach sink [root_sinks $iterm] {
      lappend times [ss_arrival $sink]
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return [expr {[ss_arrival $name/clk] + [partition_insertion_ps [$master getName]]}]
}

# Bring every root to the latest one with delay buffers ahead of it, so that
# the top's registers and the partitions' see the clock together.
proc insert_delay {iterm name} {
  global row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - [$delay_master getWidth]}] [expr {$y + round(2 * $row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
}
# The latest root at the first pass sets the target, which stays fixed, so
# that a root padded past it never drags the others along. Returns the
# target and the number of buffers added, named after the prefix, after at
# most the given number of passes, with the refresh script between them.
proc balance_roots {roots prefix tolerance refresh {passes 6} {insert insert_delay} {target ""}} {
  set added_all 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals {}
    foreach root $roots {
      lappend arrivals [root_arrival $root]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    set added 0
    foreach root $roots arrival $arrivals {
      puts [format "pass %d root %s: %.1f ps" $pass [lindex $root 3] $arrival]
      set short [expr {$target - $arrival}]
      if {$short > 600.0} {
        error [format "%s is %.1f ps short of %.1f ps, more than padding should mend" [lindex $root 3] $short $target]
      }
      if {$short > $tolerance} {
        # a BUFx2 in a chain adds about 19 ps at SS
        set count [expr {max(1, round($short / 19.0))}]
        for {set index 0} {$index < $count} {incr index} {
          $insert [lindex $root 2] ${prefix}_$added_all
          incr added_all
          incr added
        }
      }
    }
    puts [format "balance pass %d: target %.1f ps, %d buffers added" $pass $target $added]
    if {$added == 0 || $pass == $passes - 1} {
      break
    }
    eval $refresh
  }
  return [list $target $added_all]
}

# The same delay buffer by the resizer's own insertion, which keeps its
# parasitics consistent once global routing has run.
proc insert_delay_resizer {iterm name} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set net_name [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu) + 2 * $row_height}]] \
    -buffer_name $name -net_name ${name}_net
}

# Find the roots that the tree stage balanced: the partitions' clock pins,
# the taps of the top's groups and the clock gates.
proc clock_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match clkbuf_tap_* [$inst getName]]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* [$master getName]]} {
      # only the gates on clk's trunk; the ring clock's gates have a tree of their own
      set iterm [$inst findITerm CLK]
      if {![regexp {^(clknet_trunk_|clkbuf_balance_|clkbuf_grt_balance_)} [[$iterm getNet] getName]]} {
        continue
      }
    } else {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend roots [list $x $y $iterm [$inst getName]]
  }
  return $roots
}
