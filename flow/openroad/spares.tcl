# Spare cells and scan chains by location
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_procs.tcl
read_db $out_dir/3_gpl.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# size the spare count, with room for the buffers that the tree and repair add
set instances 0
foreach inst [$block getInsts] {
  incr instances
}
set group_size [expr {[llength $spare_gates] + 1}]
set groups [expr {int(ceil($spare_target_share * $instances / $group_size))}]
puts "instances $instances, spare groups wanted $groups of $group_size cells"

# collect the rows, which the floorplan cut around macros and partitions
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

# find a spot on a row that leaves room for a whole group
set group_width 0
foreach name [concat $spare_tie $spare_flop $spare_gates] {
  incr group_width [[$db findMaster $name] getWidth]
}
proc on_row {x y} {
  global rows group_width
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $group_width <= $x1} {
      return [list $x $y0]
    }
  }
  return {}
}

# lay groups on a square grid no coarser than the spare pitch, and finer
# where the share needs more groups than the pitch gives
set core [$block getCoreArea]
set pitch [expr {min($spare_pitch, sqrt($row_area / $groups))}]
while 1 {
  set step [expr {round($pitch * $dbu)}]
  set spots {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 4}]} {$x < [$core xMax]} {incr x $step} {
      set spot [on_row $x $y]
      if {$spot ne ""} {
        lappend spots $spot
      }
    }
  }
  if {[llength $spots] >= $groups} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
puts [format "spare grid pitch %.2f um, %d groups" $pitch [llength $spots]]

# add a group beside each B0 stage, at the centre of its cells
foreach pattern $spare_b0_patterns {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches the B0 stage $pattern"
  }
  set x [expr {$sum_x / $count - $group_width / 2}]
  set y [expr {$sum_y / $count}]
  set spot [on_row $x $y]
  if {$spot eq ""} {
    error "no row at the centre of $pattern"
  }
  lappend spots $spot
  puts [format "B0 spare group at %.2f %.2f um for %d cells of %s" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count $pattern]
}

# build each group: a tie cell, a scan flop and one of each gate, inputs tied low
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set spare_flops {}
set fixed {}
set index 0
foreach spot $spots {
  lassign $spot x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $tie_net
  lappend fixed $tie
  set x [expr {$x + [[$tie getMaster] getWidth]}]

  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${index}_flop]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $enable_net
  lappend spare_flops $flop
  set x [expr {$x + [[$flop getMaster] getWidth]}]

  foreach gate $spare_gates {
    set master [$db findMaster $gate]
    set inst [odb::dbInst_create $block $master spare_${index}_[lindex [split $gate _] 0]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend fixed $inst
    set x [expr {$x + [$master getWidth]}]
  }
  incr index
}
puts "added $index spare groups, [expr {$index * ($group_size)}] spare cells"

# Supply the spares before marking the tie cells and gates do-not-touch, since
# global_connect skips such cells. Flops stay free, because the tree builder
# stops on a do-not-touch sink.
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}

# gather the scan flops of each clock, spares on the core clock
set domain(clk) {}
set domain(mgmt_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domain($clock)]} {
    error "[$inst getName] has no known clock ($clock)"
  }
  lappend domain($clock) $inst
}

# Restitch each clock's chains in bands across the level. Bands alternate in
# direction, and each chain's last band runs east, so that it ends at the scan
# pins on the east edge.
proc band_order {flops band} {
  global dbu
  set keyed {}
  set last 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set last [expr {max($last, $row)}]
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lassign $entry row x name inst
    lappend ordered [list $row [expr {($last - $row) % 2 ? -$x : $x}] $name $inst]
  }
  set result {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $ordered]]] {
    lappend result [lindex $entry 3]
  }
  return $result
}
foreach {clock chain_list} [scan_chains $level] {
  set flops [band_order $domain($clock) $scan_band]
  set chains [llength $chain_list]
  set length [expr {int(ceil([llength $flops] / double($chains)))}]
  foreach chain $chain_list {
    set first [expr {[lsearch $chain_list $chain] * $length}]
    stitch_chain $block $chain [band_order [lrange $flops $first [expr {$first + $length - 1}]] $scan_band]
  }
}

# Put each chain-end buffer that has no place beside its port. Timing-driven
# global placement may remove the scan stage's buffer as redundant, and the
# restitch above then makes a new one.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match scan_out_buffer_* [$inst getName]] || [$inst isPlaced]} {
    continue
  }
  set port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
  lassign [$port getFirstPinLocation] found x y
  set master [$inst getMaster]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
  puts "placed [$inst getName] beside [$port getName]"
}

write_db $out_dir/3_spares.odb
