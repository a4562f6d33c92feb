# Repairs on the routed database
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Swap threshold voltages on the paths that still miss setup or hold, or
# come within a few picoseconds, on the routed wires: slower flavours where
# hold is short, faster where setup is. The swaps are found in a session of
# their own, since extraction drops the router's patches from the database.
# A flavour of the same cell keeps its footprint and pins, so no wire moves
# (An Efficient Timing Closure Methodology in ASIC ECO Step, sections 3.3.2
# and 4.2, on changing data-path delay in the ECO step).
foreach step {extract analyze check} {
  set ::env(ECO_VT_STEP) $step
  exec openroad -exit -no_init -no_splash -threads $::env(STAGE_THREADS) \
    -log $out_dir/logs/eco_vt_$step.log [file dirname [info script]]/eco_vt.tcl > /dev/null
}
set swapped 0
set stream [open $out_dir/reports/eco_vt_swaps.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_vt: $name is not a $from in the routed database"
  }
  $inst swapMaster [$db findMaster $to]
  incr swapped
}
close $stream
puts "FIGURE eco_vt_swapped $swapped"

# Give the driver of each pin near its slew limit the next faster flavour.
# The macros' pins have no limit in their Liberty views.
proc find_iterm {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
set faster {}
set stream [open $out_dir/reports/eco_vt_slew.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  # a port's slew belongs to the cell that drives its net
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: slew port $name is not in the routed database"
    }
    foreach other [[$bterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend faster [$other getInst]
      }
    }
    continue
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    error "eco: slew pin $name is not in the routed database"
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {![$iterm isOutputSignal]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set iterm $other
      }
    }
  }
  lappend faster [$iterm getInst]
}
close $stream
set slew_swaps 0
foreach inst [lsort -unique $faster] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    $inst swapMaster [$db findMaster $stem[dict get {R L L SL} $vt]]
    incr slew_swaps
  }
}
puts "FIGURE eco_slew_swaps $slew_swaps"

# Put delay buffers ahead of the endpoints that the swaps left short of hold,
# and route their nets again (An Efficient Timing Closure Methodology in ASIC
# ECO Step, section 3.3.2, on inserting delay cells in the ECO step).
set hold_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
set stream [open $out_dir/reports/eco_hold_pins.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name count
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    error "eco: hold pin $name is not in the routed database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $hold_buffer_master eco_hold_buffer_$hold_buffers]
    set out [odb::dbNet_create $block eco_hold_net_$hold_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
    incr hold_buffers
  }
  $iterm connect $net
}
close $stream
puts "FIGURE eco_hold_buffers $hold_buffers"

# Buffer any port that still meets logic directly. The placement stage has
# buffered every port and the scan stage every chain end, so this finds none
# unless a later repair joined logic to a port again.
source [file dirname [info script]]/repair_procs.tcl
set buffered [buffer_port_nets OUTPUT eco_port_buffer]
incr buffered [buffer_port_nets INPUT eco_in_buffer]
puts "FIGURE eco_port_buffers $buffered"

# route again the nets that the level's list in eco/ names
set list [file join [file dirname [info script]] .. .. eco $level.nets]
set rerouted 0
if {[file exists $list]} {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    set name [string trim [regsub {#.*} $line {}]]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco/$level.nets names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  close $stream
}
puts "FIGURE eco_rerouted_nets $rerouted"

# Remove the tie cells and buffers left driving nothing, and route again each
# net that fed one. Synthesis drove each scan_out through a buffer from a tie
# cell, and once the scan stage moved the port to its chain, the netlist named
# that buffer as a second driver of the port. A cell removed after routing
# leaves its input net's last VIA12 where the pin was, with only the via's own
# 396 nm2 of M1, so the input net is routed again here. Spares are
# do-not-touch and stay.
set removed 0
set feeds {}
while 1 {
  set dead {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      continue
    }
    set inst [lindex $drivers 0]
    if {[$inst isDoNotTouch] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend dead $net $inst
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach {net inst} $dead {
    puts "removing [$inst getName] ([[$inst getMaster] getName]), which drives only [$net getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend feeds [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
set unrouted 0
foreach name [lsort -unique $feeds] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    puts "routing $name again, which fed a removed cell"
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "FIGURE dead_drivers_removed $removed"
puts "FIGURE eco_rerouted_feeds $unrouted"

# Give every spare gate's output a VIA12 and an M2 stub. B0 may change V1 and
# above only, so every spare pin must hold its via in A0. The inputs have
# theirs from the routed tie nets, but an output drives nothing and the router
# leaves it bare. The stubs are drawn as special wiring, which the router keeps
# and routes around, and become ordinary wires after routing, since the router
# drops an ordinary wire of a net with one pin. The router holds no corner
# spacing to special wiring, so a 20 nm block on each next track beside each
# end of a stub keeps line ends away until the stub is converted.
source [file dirname [info script]]/stub_procs.tcl
set m2 [[$db getTech] findLayer M2]
set half [expr {[$m2 getWidth] / 2}]
set pitch 36
set outputs [bare_spare_outputs $block]

# pick each stub's point, and the nets that leave a stub no point with room
collect_m2 $block
set stubs {}
set tight 0
set moved {}
foreach {iterm points} $outputs {
  set inst [$iterm getInst]
  set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
  lassign [best_stub $net $points] x y before after room in_way
  if {$room < 0} {
    incr tight
    foreach owner $in_way {
      if {$owner ne "" && ![string match spare_*_Y [$owner getName]]} {
        lappend moved $owner
      }
    }
  }
  lappend on_track($y) [expr {$x - $before}] [expr {$x + $after}] $net
  lappend stubs $net $iterm [list $x $y $before $after]
}

# Route again each net in the way, so that the router takes it around the
# stubs.
set moved [lsort -unique $moved]
foreach net $moved {
  if {[$net getWire] ne "NULL"} {
    puts "routing [$net getName] again, around a spare stub"
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FIGURE eco_spare_stubs [expr {[llength $stubs] / 3}]"
puts "FIGURE eco_spare_stubs_tight $tight"
puts "FIGURE eco_stub_rerouted_nets [llength $moved]"

# Draw the stubs and their blocks as special wiring. A block goes only where
# its track holds no other M2 within a pitch, so that no routed wire or pin
# access has to move for it.
collect_m2 $block
foreach {net iterm stub} $stubs {
  lassign $stub x y before after
  lappend on_track($y) [expr {$x - $before}] [expr {$x + $after}] $net
}
foreach {net iterm stub} $stubs {
  lassign $stub x y before after
  set wiring [draw_special_stub $net $iterm {*}$stub]
  foreach track [list [expr {$y - $pitch}] [expr {$y + $pitch}]] {
    foreach {low high} [list [expr {$x - $before - 20}] [expr {$x - $before}] [expr {$x + $after}] [expr {$x + $after + 20}]] {
      if {[m2_free $track [expr {$low - $pitch}] [expr {$high + $pitch}]]} {
        odb::dbSBox_create $wiring $m2 $low [expr {$track - $half}] $high [expr {$track + $half}] NONE
      }
    }
  }
}

# Legalize the new buffers alone: every other cell is locked around the
# placer, so that no routed cell moves.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_*_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route \
  -output_drc $out_dir/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# count what is left; a clean route writes no violation
set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set stream [open $out_dir/reports/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "FIGURE eco_drc_violations $violations"

# turn the stubs into ordinary wires
release_stubs $stubs

write_db $out_dir/5_eco.odb
