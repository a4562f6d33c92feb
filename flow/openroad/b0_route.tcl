# B0 route of the changed nets in a scratch session
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/wire_procs.tcl
read_db $out_dir/b0_access.odb
set stream [open $out_dir/b0_route_nets.txt]
set route_nets [split [string trim [read $stream]] "\n"]
close $stream
set block [ord::get_db_block]
set tech [$block getTech]

# Hold every other net as special wiring, so that the router routes around
# it and moves none of it. The router drops the ordinary wires of a special
# net, and this session writes no database, so the wires that the main
# session keeps are not touched here. Only nets with pins near the change
# keep their shapes, since the route stays inside the box that the main
# session checks.
set stream [open $out_dir/b0_zone.txt]
lassign [string trim [read $stream]] zone_x0 zone_y0 zone_x1 zone_y1
close $stream
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_nets} {
    continue
  }
  set shapes {}
  set box [$net getTermBBox]
  if {[$box xMin] < $zone_x1 + $reach && [$box xMax] > $zone_x0 - $reach
      && [$box yMin] < $zone_y1 + $reach && [$box yMax] > $zone_y0 - $reach} {
    set shapes [step_shapes $block [wire_steps $net]]
  }
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $shapes]} {
    set wiring [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        odb::dbSBox_create $wiring [$tech findVia $name] $x $y NONE
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $wiring [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    incr held_shapes [llength $shapes]
    incr held
  }
}
puts "held $held nets with $held_shapes shapes as special wiring"

# Route the changed nets on M2 and up. Each pin that had a VIA12 in A0 has
# its access points at that VIA12 alone (b0_access.py).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach name $route_nets {
  set net [$block findNet $name]
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Block the places where the last round's route broke a rule against held
# wiring. The router keeps no corner spacing to special wiring, so the check
# of each round finds such places, and the route keeps its spacing to these
# blocks in the next.
set blocks 0
if {[file exists $out_dir/b0_blocks.txt]} {
  set stream [open $out_dir/b0_blocks.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] == 5} {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr blocks
    }
  }
  close $stream
}
puts "FIGURE b0_route_blocks $blocks"

# Route globally from scratch. Every other net is special here, so only the
# changed nets are routed, and the held wiring counts as blockage.
global_route -verbose

# The router also counts some rules against the held wiring's separate
# boxes, which the check of the written layout does not find, so its own
# count is no verdict and its iterations are capped.
set b0_route_iterations 12
detailed_route \
  -no_pin_access \
  -output_drc $out_dir/reports/b0_drc.rpt \
  -droute_end_iter $b0_route_iterations \
  -verbose 1
set violations 0
if {[file exists $out_dir/reports/b0_drc.rpt]} {
  set stream [open $out_dir/reports/b0_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "FIGURE b0_drc_violations $violations"

# Write the routes for the main session.
set stream [open $out_dir/b0_routes.tcl w]
foreach name $route_nets {
  puts $stream [list dict set routes $name [wire_steps [$block findNet $name]]]
}
close $stream
