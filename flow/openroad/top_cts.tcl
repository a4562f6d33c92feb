# Top clock trunk, leaf trees and repair
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/top_libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
set max_routing_layer M7
# Route the top's clock on M4 to M7. On M2 and M3 the trunk's drop from the
# north corridor to a south tap took 282 ps where the M5 estimate had 30.
set clock_min_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partitions' registers sit this far behind their clock pins at SS, since
# each partition's tree is built to it; the top's groups are padded to match.
set partition_insertion [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 300.0}]
set balance_tolerance 10.0
set group_width 60.0
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# find the partitions and the north corridor
set partitions {}
set corridor_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
    set corridor_low [expr {max($corridor_low, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set trunk_y [expr {($corridor_low + [$core yMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
puts [format "trunk at y %.2f um over %d partitions" [expr {$trunk_y / double($dbu)}] [llength $partitions]]

# take the partitions' clock pins off the net; the trunk feeds each directly
set clock_net [[$block findBTerm clk] getNet]
set roots {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  lappend roots [list $x $y $iterm [$inst getName]]
}

# Split the top's own sinks into groups of about 60 um along the die, north
# and south of its middle, each behind a tap buffer that roots a leaf tree.
set groups {}
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  # a clock gate gets a trunk tap of its own, so that its registers can be
  # padded apart from the ungated ones around it
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend roots [list $x $y $iterm [[$iterm getInst] getName]]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr {int(($x - [$die xMin]) / ($group_width * $dbu))}]
  set side [expr {$y >= $middle_y ? "north" : "south"}]
  dict lappend groups ${side}_$column $iterm
}
set tap_nets {}
dict for {name iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$name]
  set net [odb::dbNet_create $block clknet_tap_$name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm Y] connect $net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend tap_nets [$net getName]
  lappend roots [list $x $y [$tap findITerm A] clkbuf_tap_$name]
  puts [format "group %s: %d sinks around %.1f %.1f um" $name [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Build the trunk as a binary tree along the corridor, every root at the same
# depth, so that each root sees the same number of stages from the clock pin.
set depth [expr {int(ceil(log([llength $roots]) / log(2)))}]
set trunk_count 0
proc trunk_node {x} {
  global block trunk_master trunk_y trunk_count
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$trunk_count]
  set net [odb::dbNet_create $block clknet_trunk_$trunk_count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x) - [$trunk_master getWidth] / 2}] $trunk_y
  $buffer setPlacementStatus PLACED
  incr trunk_count
  return $buffer
}
proc build_trunk {input roots level} {
  global depth
  set x 0
  foreach root $roots {
    set x [expr {$x + [lindex $root 0]}]
  }
  set node [trunk_node [expr {$x / double([llength $roots])}]]
  [$node findITerm A] connect $input
  set output [[$node findITerm Y] getNet]
  if {$level == $depth} {
    foreach root $roots {
      [lindex $root 2] connect $output
    }
    return
  }
  set sorted [lsort -integer -index 0 $roots]
  set half [expr {([llength $sorted] + 1) / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    if {[llength $part] > 0} {
      build_trunk $output $part [expr {$level + 1}]
    }
  }
}
build_trunk $clock_net $roots 0
puts "trunk: $trunk_count buffers, [llength $roots] roots at depth $depth"

# leaf trees under the taps and the clock gates, and the ring clock's own tree
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
# give the gated nets plain names, since the tree builder can't look up escaped ones
set gated_names {}
foreach net $gated_nets {
  $net rename clknet_gate_[llength $gated_names]
  lappend gated_names [$net getName]
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_names [$mgmt_net getName]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
# its tree with the same late derate.
proc ss_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clk arrival at $pin_name"
  }
  return $arrival
}
proc root_arrival {root} {
  global partition_insertion
  lassign $root x y iterm name
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set times {}
    foreach sink [root_sinks $iterm] {
      lappend times [ss_arrival $sink]
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return [expr {[ss_arrival $name/clk] + 1.05 * $partition_insertion}]
}

# Bring every root to the latest one with delay buffers ahead of it, so that
# the top's registers and the partitions' see the clock together.
proc insert_delay {iterm index} {
  global block delay_master dbu row_height
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master clkbuf_balance_$index]
  set out [odb::dbNet_create $block clknet_balance_$index]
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
# that a root padded past it never drags the others along.
set balance_count 0
set target ""
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals {}
  foreach root $roots {
    lappend arrivals [root_arrival $root]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  foreach root $roots arrival $arrivals {
    puts [format "pass %d root %s: %.1f ps" $pass [lindex $root 3] $arrival]
  }
  set added 0
  foreach root $roots arrival $arrivals {
    set short [expr {$target - $arrival}]
    if {$short > 600.0} {
      error [format "%s is %.1f ps short of %.1f ps, more than padding should mend" [lindex $root 3] $short $target]
    }
    if {$short > $balance_tolerance} {
      # a BUFx2 in a chain adds about 19 ps at SS
      set count [expr {max(1, round($short / 19.0))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_delay [lindex $root 2] $balance_count
        incr balance_count
        incr added
      }
    }
  }
  puts [format "balance pass %d: target %.1f ps, %d buffers added" $pass $target $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach root $roots arrival $arrivals {
  puts [format "root %s: %.1f ps" [lindex $root 3] $arrival]
}
puts [format "FIGURE top_clock_target_ss_ps %.1f with %d trunk and %d balance buffers" $target $trunk_count $balance_count]

global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
report_clock_skew > $out_dir/reports/cts_skew.rpt

# repair setup at SS and hold at FF on the built tree
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

write_db $out_dir/4_cts.odb
