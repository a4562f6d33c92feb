# Clock tree and repair at both corners
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the net, so that the builder does not give
# them a tree of their own, and hang them on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    lappend macro_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Give each macro a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf. Hung on a register leaf, the
# pins' 50 fF slowed it and clocked the macro 135 ps after the registers.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach {iterm net} $macro_pins {
  set macro [$iterm getInst]
  set name [$macro getName]
  if {![info exists macro_net($name)]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf buffer near $name"
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set out [odb::dbNet_create $block clknet_macro_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $out
    set box [$macro getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      $buffer setLocation [expr {$x + round(1.0 * $dbu)}] $y
    } else {
      $buffer setLocation [expr {$x - [$macro_buffer getWidth] - round(1.0 * $dbu)}] $y
    }
    $buffer setPlacementStatus PLACED
    set macro_net($name) $out
    puts [format "%s on clkbuf_macro_%d, fed beside %s, %.1f um away" $name $index \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
  $iterm connect $macro_net($name)
}

# legalize the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Read the SDC again with the tree built, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring each partition's registers to the common insertion delay at SS, so
# that flat timing sees no step between the partitions. The tally's tree, the
# deeper one, sets the target; a faster tree gets buffers ahead of its root.
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 300.0}]
set insertion_tolerance 10.0
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
while {[set insertion [mean_clock_arrival clk ss]] < $insertion_target - $insertion_tolerance} {
  if {$added >= 12} {
    error [format "insertion delay %.1f ps after %d root buffers, target %.1f" $insertion $added $insertion_target]
  }
  set buffer [odb::dbInst_create $block $delay_master clkbuf_root_delay_$added]
  set out [odb::dbNet_create $block clknet_root_delay_$added]
  $out setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {$pin_x - [$delay_master getWidth] / 2}] [expr {$pin_y - round(($added + 2) * $row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
puts [format "FIGURE clock_insertion_ss_ps %.1f with %d root buffers, target %.1f" $insertion $added $insertion_target]
if {$added > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew > $out_dir/reports/cts_skew.rpt

# repair setup at SS and hold at FF on the built tree
bound_b0_stages
repair_timing -setup -skip_pin_swap
repair_hold $hold_margin

# legalize the repair
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

write_db $out_dir/4_cts.odb
