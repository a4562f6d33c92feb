# Placed density in the top's corridors
#
# Run in openroad on the placed top: DB=build/pbm/3_place.odb openroad -exit -no_init scripts/check_corridors.tcl
# Each corridor is cut into windows of WINDOW_UM along its length. A window's
# density is the cell area over the row area in it; the limit is DENSITY_MAX.
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/pbm/3_place.odb"}]
set window [expr {[info exists ::env(WINDOW_UM)] ? $::env(WINDOW_UM) : 20.0}]
set density_max [expr {[info exists ::env(DENSITY_MAX)] ? $::env(DENSITY_MAX) : 0.70}]
if {![file exists $db_file]} {
  puts "FAIL: missing $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "corridor density of $db_file in windows of $window um"

# the corridors lie below and above the partitions
set low 1e12
set high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
}
if {$low > $high} {
  puts "FAIL: no partition in $db_file"
  exit 1
}
set corridors [list south [$core yMin] $low north $high [$core yMax]]

# row area and cell area per window
set width [expr {round($window * $dbu)}]
set count [expr {int(ceil(([$core xMax] - [$core xMin]) / double($width)))}]
foreach {name bottom top} $corridors {
  for {set i 0} {$i < $count} {incr i} {
    set rows($name,$i) 0.0
    set cells($name,$i) 0.0
  }
}
proc corridor_of {y} {
  global corridors
  foreach {name bottom top} $corridors {
    if {$y >= $bottom && $y < $top} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [corridor_of [$box yMin]]
  if {$name eq ""} {
    continue
  }
  set first [expr {([$box xMin] - [$core xMin]) / $width}]
  set last [expr {([$box xMax] - 1 - [$core xMin]) / $width}]
  for {set i $first} {$i <= $last} {incr i} {
    set start [expr {max([$box xMin], [$core xMin] + $i * $width)}]
    set end [expr {min([$box xMax], [$core xMin] + ($i + 1) * $width)}]
    set rows($name,$i) [expr {$rows($name,$i) + ($end - $start) * double([$box dy])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set name [corridor_of [$box yMin]]
  if {$name eq ""} {
    continue
  }
  set i [expr {([$box xMin] - [$core xMin]) / $width}]
  set cells($name,$i) [expr {$cells($name,$i) + [$box getDX] * double([$box getDY])}]
}

# judge every window that has rows
set failures 0
foreach {name bottom top} $corridors {
  set peak 0.0
  set at 0
  set used 0.0
  set area 0.0
  for {set i 0} {$i < $count} {incr i} {
    if {$rows($name,$i) <= 0} {
      continue
    }
    set density [expr {$cells($name,$i) / $rows($name,$i)}]
    set used [expr {$used + $cells($name,$i)}]
    set area [expr {$area + $rows($name,$i)}]
    if {$density > $peak} {
      set peak $density
      set at $i
    }
  }
  if {$area <= 0} {
    puts "FAIL: the $name corridor has no rows"
    incr failures
    continue
  }
  puts [format "FIGURE corridor_%s_height_um %.2f" $name [expr {($top - $bottom) / $dbu}]]
  puts [format "FIGURE corridor_%s_density_pct mean %.1f peak %.1f at x %.0f um" $name \
    [expr {100 * $used / $area}] [expr {100 * $peak}] [expr {($at * $width + [$core xMin]) / $dbu}]]
  if {$peak > $density_max} {
    puts [format "FAIL: the %s corridor reaches %.1f%% at x %.0f um, over %.1f%%" $name \
      [expr {100 * $peak}] [expr {($at * $width + [$core xMin]) / $dbu}] [expr {100 * $density_max}]]
    incr failures
  }
}
if {$failures > 0} {
  puts "FAIL: corridor density, $failures failures"
  exit 1
}
puts "PASS: corridor density"
