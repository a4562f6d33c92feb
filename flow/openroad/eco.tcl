# Repairs on the routed database
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_procs.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/$eco_input.odb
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
foreach step [expr {$eco_round == 1 ? {extract clock analyze check hold} : $eco_round == 2 ? {extract hold} : {extract registers}}] {
  set ::env(ECO_VT_STEP) $step
  exec openroad -exit -no_init -no_splash -threads $::env(STAGE_THREADS) \
    -log $out_dir/logs/${eco_tag}_vt_$step.log [file dirname [info script]]/eco_vt.tcl > /dev/null
}
set movable {}
if {$eco_round == 1} {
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

# Speed up the drivers of the pins near or over their slew limit, as the
# check session chose them (slew_changes in eco_procs.tcl): a faster flavour
# keeps its footprint; a stronger cell is legalized below beside its place and
# its nets are routed again. The hold session timed both kinds of change
# before it listed the pins that need delay buffers.
lassign [apply_resizes $db $block $out_dir/reports/eco_slew_changes.txt "slew driver"] slew_swaps slew_resized names
foreach name $names {
  dict set movable $name 1
}
puts "FIGURE eco_slew_swaps $slew_swaps"
puts "FIGURE eco_slew_resized $slew_resized"

# Pad the top's clock roots as the clock session chose (eco_vt.tcl). Each
# root's old net is routed again, and the pads are legalized with the other
# new cells.
set clock_pads 0
foreach {inst mterm count} [expr {$level eq "pbm" ? [clock_pads $out_dir] : {}}] {
  set iterm [[find_inst $block $inst] findITerm $mterm]
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach buffer [pad_clock_root $block $inst $mterm $count] {
    dict set movable [$buffer getName] 1
    incr clock_pads
  }
}
puts "FIGURE eco_clock_pads_inserted $clock_pads"

# Take off the partition's root delay buffers that the clock session chose,
# and route the clock port's net again.
set clock_trimmed 0
foreach name [expr {$level ne "pbm" ? [clock_trim $out_dir] : {}}] {
  set inst [find_inst $block $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  trim_clock_root $block $name
  incr clock_trimmed
}
puts "FIGURE eco_clock_trimmed $clock_trimmed"
}

# The third round's changes, as its session chose them (the registers step
# of eco_vt.tcl): faster register flavours, which move no wire, and clock
# pins moved from a branch net onto the nearest leaf buffer's net, whose two
# nets are routed again.
set register_swaps 0
set clock_sinks_moved 0
if {$eco_round == 3} {
  set stream [open $out_dir/reports/${eco_tag}_register_swaps.txt]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name from to
    set inst [find_inst $block $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco: register $name is not a $from in the database"
    }
    $inst swapMaster [$db findMaster $to]
    incr register_swaps
  }
  close $stream
  set stream [open $out_dir/reports/${eco_tag}_clock_sinks.txt]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name from to
    set iterm [find_iterm $block $name]
    set old_net [$block findNet $from]
    set new_net [$block findNet $to]
    if {$iterm eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL" || [[$iterm getNet] getName] ne $from} {
      error "eco: clock pin $name is not on $from, or $to is not in the database"
    }
    foreach net [list $old_net $new_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $iterm disconnect
    $iterm connect $new_net
    incr clock_sinks_moved
  }
  close $stream
}
puts "FIGURE ${eco_tag}_register_swaps $register_swaps"
puts "FIGURE ${eco_tag}_clock_sinks_moved $clock_sinks_moved"

# The third round's stronger cells on the paths that still miss setup, and
# the drivers of pins over the slew limit, as its session chose and timed
# them (the registers step of eco_vt.tcl). Each stronger cell is legalized
# beside its place and its nets are routed again.
set sized 0
if {$eco_round == 3} {
  lassign [apply_resizes $db $block $out_dir/reports/${eco_tag}_resizes.txt "path cell"] size_swaps sized names
  foreach name $names {
    dict set movable $name 1
  }
  puts "FIGURE ${eco_tag}_flavour_swaps $size_swaps"
}
puts "FIGURE ${eco_tag}_cells_sized $sized"

# The third round's buffers at partition pins whose nets are over the slew
# limit (eco_sizing.tcl): each buffer sits at the pin and drives the net's
# loads; both nets are routed again.
set pin_buffers 0
if {$eco_round == 3} {
  set master [$db findMaster BUFx4f_ASAP7_75t_L]
  set stream [open $out_dir/reports/${eco_tag}_pin_buffers.txt]
  foreach name [lsearch -all -inline -not [split [read $stream] "\n"] {}] {
    set iterm [find_iterm $block $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: partition pin $name is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set buffer [odb::dbInst_create $block $master ${eco_tag}_pin_buffer_$pin_buffers]
    set out [odb::dbNet_create $block ${eco_tag}_pin_net_$pin_buffers]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set movable [$buffer getName] 1
    puts "buffering $name ahead of [llength $loads] loads"
    incr pin_buffers
  }
  close $stream
}
puts "FIGURE ${eco_tag}_pin_buffers $pin_buffers"

# Put delay buffers ahead of the endpoints that the swaps, or in the third
# round the clock sinks' moves, left short of hold, and route their nets
# again (An Efficient Timing Closure Methodology in ASIC
# ECO Step, section 3.3.2, on inserting delay cells in the ECO step).
set hold_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
set stream [open $out_dir/reports/${eco_tag}_hold_pins.txt]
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
    set buffer [odb::dbInst_create $block $hold_buffer_master ${eco_tag}_hold_buffer_$hold_buffers]
    set out [odb::dbNet_create $block ${eco_tag}_hold_net_$hold_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set movable [$buffer getName] 1
    set net $out
    incr hold_buffers
  }
  $iterm connect $net
}
close $stream
puts "FIGURE ${eco_tag}_hold_buffers $hold_buffers"

# Delay buffers at the clock pins of the registers that the hold session
# chose for useful skew (second round only, eco_vt.tcl; An Efficient Timing
# Closure Methodology in ASIC ECO Step, section 3.2.1). Each register's leaf
# net is routed again.
set usc_buffers 0
set usc_list $out_dir/reports/${eco_tag}_usc.txt
if {[file exists $usc_list]} {
  set stream [open $usc_list]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line inst count
    set iterm [[find_inst $block $inst] findITerm CLK]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach buffer [pad_clock_root $block $inst CLK $count ${eco_tag}_usc] {
      dict set movable [$buffer getName] 1
      incr usc_buffers
    }
  }
  close $stream
}
puts "FIGURE ${eco_tag}_usc_buffers $usc_buffers"

# A later round with nothing to buffer or route writes the database as it
# is, with its register swaps.
if {$eco_round > 1 && $hold_buffers == 0 && $usc_buffers == 0 && $clock_sinks_moved == 0 && $sized == 0 && $pin_buffers == 0} {
  write_db $out_dir/$eco_output.odb
  exit
}

# Buffer any port that still meets logic directly. The placement stage has
# buffered every port and the scan stage every chain end, so this finds none
# unless a later repair joined logic to a port again.
source [file dirname [info script]]/repair_procs.tcl
set buffered [buffer_port_nets OUTPUT eco_port_buffer]
incr buffered [buffer_port_nets INPUT eco_in_buffer]
puts "FIGURE eco_port_buffers $buffered"

# route again the nets that the level's list in eco/ names, and those that an
# earlier session of this stage found without an access point
set rerouted 0
set lists [list $out_dir/reports/${eco_tag}_retry.nets]
if {$eco_round == 1} {
  set lists [linsert $lists 0 [file join [file dirname [info script]] .. .. eco $level.nets]]
}
foreach list $lists {
if {[file exists $list]} {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    set name [string trim [regsub {#.*} $line {}]]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$list names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  close $stream
}
}
puts "FIGURE eco_rerouted_nets $rerouted"

# The rest of the first round's repairs: dead drivers and the spares' output
# stubs. The second round leaves both as the first drew them, and holds the
# stubs as special wiring around its route, as the first round does: as
# ordinary wires of nets with one pin they stopped its route with DRT-0206.
set stubs {}
if {$eco_round > 1} {
  source [file dirname [info script]]/stub_procs.tcl
  set stubs [hold_stubs $block]
  puts "FIGURE ${eco_tag}_stubs_held [expr {[llength $stubs] / 3}]"
}
if {$eco_round == 1} {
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

}

# Legalize the new buffers and the resized cells alone: every other cell is
# locked around the placer, so that no routed cell moves; in the second round
# the first round's buffers are locked too. Each movable cell
# keeps a free site on both sides, so that it changes no neighbour's pin
# access: P6's ECO route stopped on a register's pin without an access point
# (DRT-1231) on a net that the stage had not touched.
global_connect
set locked {}
set padded {}
foreach inst [$block getInsts] {
  if {[string match ${eco_tag}_*_buffer_* [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
  if {[dict exists $movable [$inst getName]]} {
    lappend padded $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $padded] > 0} {
  set padded [get_cells [lmap inst $padded {string map {[ \\[ ] \\]} [$inst getName]}]]
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# (first round only: the second round's few buffers keep every other wire, so
# that the timing that chose them stands)
if {$eco_round == 1} {
# Take up the wires of every net on a pin of a cell beside a moved one, so
# that the router gives those pins new access points rather than stopping on
# them: the tally's T11 stopped twice with DRT-1231, on the scan inputs of two
# registers beside the 137 delay buffers at macro 2's pins. Beside means in
# the same or the next row, within three sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set near {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set low [expr {[$box xMin] - 3 * $site_width}]
  set high [expr {[$box xMax] + 3 * $site_width}]
  foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $by_row $other_row]} {
      continue
    }
    foreach entry [dict get $by_row $other_row] {
      lassign $entry x0 x1 other
      if {$x1 >= $low && $x0 <= $high && ![dict exists $movable [$other getName]]} {
        dict set near [$other getName] $other
      }
    }
  }
}
set taken 0
foreach other [dict values $near] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "FIGURE eco_neighbour_cells [dict size $near]"
puts "FIGURE eco_neighbour_nets_rerouted $taken"
}
global_route -end_incremental

# Route. The router can stop with DRT-1231 (a pin without an access point)
# on a pin of a net that the stage did not touch (the tool notes; the tally's
# T11 stopped so in its third pass, on a register's scan input). A second
# route in the same session does not serve: T11's third stalled at 954
# markers and the bank's B16 second at 45. The stage instead writes the nets
# that the error names to reports/eco_retry.nets and ends; make runs the
# stage again in a fresh session, which takes up those nets' wires with the
# level's own list (eco_stage in rules.mk).
proc eco_detailed_route {out_dir} {
  global eco_tag
  detailed_route \
    -output_drc $out_dir/reports/${eco_tag}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
proc named_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
utl::teeStringBegin
set failed [catch {eco_detailed_route $out_dir} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {$message ne "DRT-1231"} {
    error "eco: detailed route stopped: $message"
  }
  set names [lsort -unique [lmap {all name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set name}]]
  if {[llength $names] == 0} {
    error "eco: DRT-1231 without a pin in the router's output"
  }
  set stream [open $out_dir/reports/${eco_tag}_retry.nets a]
  foreach name $names {
    set iterm [named_iterm $block $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $name, which the database does not hold"
    }
    puts "eco: no access point on $name; [[$iterm getNet] getName] is routed again in a fresh session"
    puts $stream "[[$iterm getNet] getName]    # $name"
  }
  close $stream
  exit 3
}
set retried 0
if {[file exists $out_dir/reports/${eco_tag}_retry.nets]} {
  set stream [open $out_dir/reports/${eco_tag}_retry.nets]
  set retried [llength [lsearch -all -inline -not [split [read $stream] "\n"] {}]]
  close $stream
}
puts "FIGURE ${eco_tag}_route_retry_nets $retried"

# count what is left; a clean route writes no violation
set violations 0
if {[file exists $out_dir/reports/${eco_tag}_drc.rpt]} {
  set stream [open $out_dir/reports/${eco_tag}_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "FIGURE ${eco_tag}_drc_violations $violations"

# turn the stubs into ordinary wires
release_stubs $stubs

write_db $out_dir/$eco_output.odb
