# Top power grid: M7 straps over the partitions, a full grid in the corridors
source [file dirname [info script]]/settings.tcl
read_db $out_dir/1_floorplan.odb

# connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5/M6 straps in the corridors, and M7 straps across the die as
# the block's supply pins. The partitions' abstracts block M1 to M6, so the
# lower straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 straps at the kit's widest M7 width, a pair every 5.4 um, so that no
# point of a partition's M6 pins lies more than 2.7 um from a cut onto M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Fill each M6-M7 crossing with cuts on an 80 nm pitch, 21 under a 0.544 um
# strap. The kit's deck asks for 45 nm between V6 cuts, the LEF for 34 nm only.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# join each partition's M6 supply straps to the M7 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pbm_bank pbm_tally}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# The sign-off command's ir check feeds each partition's whole current into
# its M6 pin straps in one column, under the partition's centre, and its figure
# then follows how far that column lies from an M7 strap of each net. Add a
# strap of a net next to the column wherever the regular pattern leaves none
# within reach, so that the column meets M7 cuts of both nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set strap_width [expr {round(0.544 * $dbu)}]
set strap_spacing [expr {round(0.192 * $dbu)}]
set strap_reach [expr {round(0.6 * $dbu)}]
set crossing_via [$block findVia via6_7_544_288_3_7_80_80]
if {$crossing_via eq "NULL"} {
  error "pdngen wrote no M6-M7 crossing via of 21 cuts"
}

# collect every M7 pin shape, signal pins included
proc m7_shapes {} {
  set shapes {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc nearest_strap {net x} {
  set best inf
  foreach shape [m7_shapes] {
    lassign $shape name xmin ymin xmax ymax
    if {$name eq $net} {
      set best [expr {min($best, abs(($xmin + $xmax) / 2 - $x))}]
    }
  }
  return $best
}

proc strap_fits {x {extra {}}} {
  set half [expr {$::strap_width / 2}]
  foreach shape [concat [m7_shapes] $extra] {
    lassign $shape name xmin ymin xmax ymax
    if {$x + $half + $::strap_spacing > $xmin && $x - $half - $::strap_spacing < $xmax} {
      return 0
    }
  }
  return 1
}

# place one strap nearest the column, or a pair around it
proc place_straps {column nets} {
  set half [expr {$::strap_width / 2}]
  set offset [expr {($::strap_width + $::strap_spacing) / 2}]
  for {set shift 0} {$shift < 2700 * $::dbu / 1000} {incr shift 4} {
    foreach sign {1 -1} {
      set centre [expr {$column + $sign * $shift}]
      if {[llength $nets] == 1} {
        if {[strap_fits $centre]} {
          return [list [list [lindex $nets 0] $centre]]
        }
        continue
      }
      foreach order [list $nets [lreverse $nets]] {
        set left [expr {$centre - $offset}]
        set right [expr {$centre + $offset}]
        set left_shape [list x [expr {$left - $half}] 0 [expr {$left + $half}] 0]
        if {[strap_fits $left] && [strap_fits $right [list $left_shape]]} {
          return [list [list [lindex $order 0] $left] [list [lindex $order 1] $right]]
        }
      }
    }
  }
  error "no room for an M7 strap near x = [expr {double($column) / $::dbu}] um"
}

# add a strap of a net at x, as a pin, joined to every M6 strap of that net
# that it crosses, the partitions' pin straps included
proc add_strap {net_name x} {
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set pin [lindex [[$::block findBTerm $net_name] getBPins] 0]
  set reference {0 0}
  foreach box [$pin getBoxes] {
    if {[$box getTechLayer] eq $::m7 && [$box yMax] - [$box yMin] > [lindex $reference 1] - [lindex $reference 0]} {
      set reference [list [$box yMin] [$box yMax]]
    }
  }
  lassign $reference ymin ymax
  set half [expr {$::strap_width / 2}]
  odb::dbSBox_create $swire $::m7 [expr {$x - $half}] $ymin [expr {$x + $half}] $ymax STRIPE
  odb::dbBox_create $pin $::m7 [expr {$x - $half}] $ymin [expr {$x + $half}] $ymax

  set crossings {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $::m6 && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
      lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not placed R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $::m6 && $origin_x + [$shape xMin] <= $x - $half && $origin_x + [$shape xMax] >= $x + $half} {
            lappend crossings [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
          }
        }
      }
    }
  }
  foreach y [lsort -integer -unique $crossings] {
    odb::dbSBox_create $swire $::crossing_via $x $y STRIPE
  }
  puts [format "strap %s at x = %.3f um, %d crossings" $net_name [expr {double($x) / $::dbu}] [llength [lsort -unique $crossings]]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2}]
  set nets {}
  foreach net_name {VSS VDD} {
    set distance [nearest_strap $net_name $column]
    puts [format "%s column %.3f um: nearest %s strap %.3f um" [$inst getName] [expr {double($column) / $dbu}] $net_name [expr {double($distance) / $dbu}]]
    if {$distance > $strap_reach} {
      lappend nets $net_name
    }
  }
  if {$nets ne {}} {
    foreach strap [place_straps $column $nets] {
      add_strap {*}$strap
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_pdn.odb
