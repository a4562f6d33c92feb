# Spare output stubs for the ECO and final stages

# Return the spare gates' outputs that drive nothing, each with its via
# points: the via's M1 inside one vertical bar of the pin, and the via on an
# M2 track. A pin that draws its own V1 reaches M2 already and is left out.
proc bare_spare_outputs {block} {
  set m1 [[$block getTech] findLayer M1]
  set m2 [[$block getTech] findLayer M2]
  set track_y [[$block findTrackGrid $m2] getGridY]
  set outputs {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ([$iterm getNet] ne "NULL" && ![string match spare_*_Y [[$iterm getNet] getName]])} {
        continue
      }
      set points {}
      set own_via 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq [$m1 getUpperLayer]} {
          set own_via 1
        }
        if {$layer ne $m1 || [$rect dx] != [$m1 getWidth] || [$rect dy] < 22} {
          continue
        }
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        foreach y $track_y {
          if {$y - 11 >= [$rect yMin] && $y + 11 <= [$rect yMax]} {
            lappend points [list $x $y]
          }
        }
      }
      if {$own_via} {
        continue
      }
      if {[llength $points] == 0} {
        error "no VIA12 point on [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend outputs $iterm $points
    }
  }
  return $outputs
}

# Collect the M2 of the routed nets and of the cells' M2 pins by track, each
# span with the net that owns it. A patch is taken as a 60 nm square, since
# its size does not reach Tcl.
proc collect_m2 {block} {
  global on_track
  array unset on_track
  set m2 [[$block getTech] findLayer M2]
  set half [expr {[$m2 getWidth] / 2}]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension $half
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$layer eq $m2 && [llength $last]} {
          lassign $last x0 y0
          lappend on_track($y) [expr {min($x, $x0) - $extension}] [expr {max($x, $x0) + $extension}] $net
        }
        set last [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m2} {
            lappend on_track($y) [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $net
          }
        }
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$op == $odb::dbWireDecoder_RECT && $layer eq $m2} {
        lassign $last x y
        lappend on_track($y) [expr {$x - 30}] [expr {$x + 30}] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $m2} {
          lappend on_track([expr {([$rect yMin] + [$rect yMax]) / 2}]) [$rect xMin] [$rect xMax] {}
        }
      }
    }
  }
}

# Return the margin of an M2 span on a track to the M2 of other nets: the
# end-to-end spacing on its own track, and the corner spacing to a line end
# on the next track. The nets in the way go to the global blocking.
proc stub_margin {net y left right} {
  global on_track blocking
  set pitch 36
  set margin 1000
  set blocking {}
  foreach {track spacing} [list $y 36 [expr {$y - $pitch}] 20 [expr {$y + $pitch}] 20] {
    if {![info exists on_track($track)]} {
      continue
    }
    foreach {low high owner} $on_track($track) {
      if {$owner eq $net && $owner ne ""} {
        continue
      }
      set apart [expr {max($low - $right, $left - $high)}]
      if {$track != $y && $apart < 0} {
        continue
      }
      set margin [expr {min($margin, $apart - $spacing)}]
      if {$apart < $spacing} {
        lappend blocking $owner
      }
    }
  }
  return $margin
}

# Return whether no M2 lies on a track between two x coordinates.
proc m2_free {y low high} {
  global on_track
  if {![info exists on_track($y)]} {
    return 1
  }
  foreach {start end owner} $on_track($y) {
    if {$start < $high && $end > $low} {
      return 0
    }
  }
  return 1
}

# Return the stub with the widest margin, as x, y, the reach before and after
# the via, the margin and the nets in the way. A stub runs 27 nm past the via
# on both sides, or on one side only and 14 nm, the via's own M2, on the
# other, which still meets the minimum area and length.
proc best_stub {net points} {
  global blocking
  set widest -1000
  foreach point $points {
    lassign $point x y
    foreach {before after} {27 27 27 14 14 27} {
      set room [stub_margin $net $y [expr {$x - $before}] [expr {$x + $after}]]
      if {$room > $widest} {
        set widest $room
        set best [list $x $y $before $after $room $blocking]
      }
    }
  }
  return $best
}

# Draw a stub as an ordinary wire of its net.
proc draw_stub {net x y before after} {
  set tech [[$net getBlock] getTech]
  set m2 [$tech findLayer M2]
  set half [expr {[$m2 getWidth] / 2}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint [expr {$x - $before + $half}] $y
  set junction [$encoder addPoint $x $y]
  $encoder addPoint [expr {$x + $after - $half}] $y
  $encoder newPath $junction ROUTED
  $encoder addTechVia [$tech findVia VIA12]
  $encoder end
}

# Turn the ordinary wire of every spare output stub into special wiring, which
# the router keeps and routes around without taking the pin as one to reach.
# Returns each stub's net, pin and shape for release_stubs.
proc hold_stubs {block} {
  set m2 [[$block getTech] findLayer M2]
  set half [expr {[$m2 getWidth] / 2}]
  set held {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {![string match spare_*_Y [$net getName]] || [set wire [$net getWire]] eq "NULL"
        || [llength [$net getITerms]] != 1} {
      continue
    }
    set xs {}
    set at {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        dict set at [$decoder getJunctionId] $x
        set via_x $x
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set via_x [dict get $at [$decoder getJunctionValue]]
      }
    }
    set low [expr {[tcl::mathfunc::min {*}$xs] - $half}]
    set high [expr {[tcl::mathfunc::max {*}$xs] + $half}]
    lappend held $net [lindex [$net getITerms] 0] [list $via_x $y [expr {$via_x - $low}] [expr {$high - $via_x}]]
    odb::dbWire_destroy $wire
  }
  foreach {net iterm stub} $held {
    draw_special_stub $net $iterm {*}$stub
  }
  return $held
}

# Draw a stub as special wiring of its net.
proc draw_special_stub {net iterm x y before after} {
  set tech [[$net getBlock] getTech]
  set m2 [$tech findLayer M2]
  set half [expr {[$m2 getWidth] / 2}]
  $net setSpecial
  $iterm setSpecial
  set wiring [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wiring $m2 [expr {$x - $before}] [expr {$y - $half}] [expr {$x + $after}] [expr {$y + $half}] NONE
  odb::dbSBox_create $wiring [$tech findVia VIA12] $x $y NONE
  return $wiring
}

# Turn held stubs back into ordinary wires.
proc release_stubs {held} {
  foreach {net iterm stub} $held {
    foreach wiring [$net getSWires] {
      odb::dbSWire_destroy $wiring
    }
    $iterm clearSpecial
    $net clearSpecial
    draw_stub $net {*}$stub
  }
}
