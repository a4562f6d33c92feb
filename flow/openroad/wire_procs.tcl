# Wire records for the B0 stage

# Return a net's wire as a list of steps that encode_wire can draw again,
# in another session or on another net. The decoder gives every step but a
# patch's rectangle, which is read from the wire's own data, where each patch
# is an opcode of 14 and its four offsets.
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        # The decoder repeats the junction's point after it, which the
        # encoder's new path from a junction draws by itself.
        set junction [$decoder getJunctionValue]
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        $decoder next
        lappend steps [list junction $junction [$decoder getJunctionId] $layer $type]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list patch {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_RULE {
        # a non-default rule belongs to the path that it follows
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
        lset steps end [list {*}[lindex $steps end] $rule]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      default {
        error "[$net getName]: wire step $op is not recorded"
      }
  }
  return $steps
}

# Draw a wire from its steps on a net that has none.
proc encode_wire {net steps} {
  set block [$net getBlock]
  set tech [$block getTech]
  if {[$net getWire] ne "NULL"} {
    error "[$net getName] has a wire already"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $arguments layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction {
        lassign $arguments junction id layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
        dict set junctions $id [dict get $junctions $junction]
      }
      point {
        if {[llength $arguments] == 3} {
          lassign $arguments x y id
          dict set junctions $id [$encoder addPoint $x $y]
        } else {
          lassign $arguments x y extension id
          dict set junctions $id [$encoder addPoint $x $y $extension]
        }
      }
      via {
        lassign $arguments name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      patch {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
    }
  }
  $encoder end
}

# Return the shapes that a wire's steps draw, as {layer xMin yMin xMax yMax}
# for wires and patches and {via name x y} for vias.
proc step_shapes {block steps} {
  set tech [$block getTech]
  set shapes {}
  set points {}
  set layer ""
  set last {}
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $arguments name type rule
        set layer [$tech findLayer $name]
        set width [wire_width $block $layer $rule]
        set last {}
      }
      junction {
        lassign $arguments junction id name type rule
        set layer [$tech findLayer $name]
        set width [wire_width $block $layer $rule]
        set last [dict get $points $junction]
        dict set points $id $last
      }
      point {
        if {[llength $arguments] == 3} {
          lassign $arguments x y id
          set extension [expr {$width / 2}]
        } else {
          lassign $arguments x y extension id
        }
        set point [list $x $y $extension]
        dict set points $id $point
        if {[llength $last]} {
          if {$y == [lindex $last 1]} {
            lassign [lsort -integer -index 0 [list $last $point]] start end
            set along {0 1}
          } else {
            lassign [lsort -integer -index 1 [list $last $point]] start end
            set along {1 0}
          }
          lassign $start x0 y0 extension0
          lassign $end x1 y1 extension1
          set half [expr {$width / 2}]
          lassign $along dx dy
          lappend shapes [list [$layer getName] [expr {$x0 - $dy * $extension0 - $dx * $half}] \
            [expr {$y0 - $dx * $extension0 - $dy * $half}] [expr {$x1 + $dy * $extension1 + $dx * $half}] \
            [expr {$y1 + $dx * $extension1 + $dy * $half}]]
        }
        set last $point
      }
      via {
        lassign $arguments name id
        lassign $last x y
        lappend shapes [list via $name $x $y]
        set via [$tech findVia $name]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [wire_width $block $layer $rule]
        dict set points $id $last
      }
      patch {
        lassign $arguments dx1 dy1 dx2 dy2
        lassign $last x y
        lappend shapes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

# Return the width of a wire on a layer, by its non-default rule if it has one.
proc wire_width {block layer rule} {
  if {$rule eq ""} {
    return [$layer getWidth]
  }
  return [[[$block findNonDefaultRule $rule] getLayerRule $layer] getWidth]
}

# Return whether a VIA12 at a point has its M1 inside the M1 of one pin of
# the nets given, every square nanometre of it.
proc via_inside_pin {block x y nets} {
  set tech [$block getTech]
  foreach box [[$tech findVia VIA12] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} {
      set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set rects {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M1"} {
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      if {[covered $enclosure $rects]} {
        return 1
      }
    }
  }
  return 0
}

# Return whether rectangles cover a box, tested on every unit square.
proc covered {box rects} {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x < $x1} {incr x} {
    for {set y $y0} {$y < $y1} {incr y} {
      set inside 0
      foreach rect $rects {
        lassign $rect left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}
