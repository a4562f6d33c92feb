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

set balance_tolerance 10.0
set group_width 60.0
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]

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

# Drop to each root south of the partitions through a buffer in the nearest
# channel between them. Left to the router, the drop from the north corridor
# took a channel up to 95 um away and back along the south corridor, 300 um of
# wire where the tree stage had estimated 110 um, so the groups under the tally
# reached their registers 100 to 150 ps late at global routing.
set bounds [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set channels [list [expr {([$core xMin] + [lindex $bounds 0 0]) / 2}]]
foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
lappend channels [expr {([lindex $bounds end 1] + [$core xMax]) / 2}]
set partition_low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set drop_y [expr {($partition_low + $corridor_low) / 2}]
set drop_count 0
foreach root $roots {
  lassign $root x y iterm name
  if {$y >= $partition_low} {
    continue
  }
  set channel [lindex [lsort -integer -index 1 [lmap c $channels {list $c [expr {abs($c - $x)}]}]] 0 0]
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_drop_$drop_count]
  set net [odb::dbNet_create $block clknet_drop_$drop_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$channel - [$trunk_master getWidth] / 2}] $drop_y
  $buffer setPlacementStatus PLACED
  incr drop_count
}
puts "FIGURE top_clock_channel_drops $drop_count"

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

source [file dirname [info script]]/clock_procs.tcl

lassign [balance_roots $roots clkbuf_balance $balance_tolerance {estimate_parasitics -placement}] target balance_count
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
