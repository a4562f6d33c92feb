# B0 metal-only change on the signed-off A0 database
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
set a0_dir $::env(A0_DIR)
read_db $a0_dir/final.odb

# Read A0's parasitics ahead of the constraints, whose port budgets count from
# the built tree's mean arrival.
read_spef $a0_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every instance, so that the end can prove that none was added,
# removed, resized, moved or turned.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "A0 holds [dict size $instances] instances"

# The change list's commands only record each step, so that A0 timing can be
# measured through the same pins first.
set steps {}
# spare groups that the change list leaves out, each with its reason there
set b0_groups_left {}
proc use_spare {kind connections} {
  lappend ::steps [list spare $kind $connections]
}
proc move_load {pin net} {
  lappend ::steps [list move $pin $net]
}
proc redrive {net {a0_net ""}} {
  lappend ::steps [list redrive $net $a0_net]
}

# Find an instance by its name, or by a pattern with * that matches exactly
# one name once the netlist's escapes are taken out. Brackets in a pattern
# stand for themselves.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst ne "NULL" || ![regexp {[*?]} $name]} {
    return $inst
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string match [string map {[ \\[ ] \\]} $name] [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco/b0_[set ::level].tcl names $name, which matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Resolve a net of the change list: INSTANCE/PIN names the net on that pin,
# a name starting b0_ is a new net, made on first use, and any other name is
# a net of the A0 database.
set aliases {}
proc find_net {name {create 1}} {
  global block aliases
  if {[dict exists $aliases $name]} {
    return [dict get $aliases $name]
  }
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco/b0_[set ::level].tcl names $name, whose instance the database lacks"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco/b0_[set ::level].tcl names $name, which is no connected pin"
    }
    return [$iterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match b0_* $name]} {
    error "eco/b0_[set ::level].tcl names net $name, which the database lacks"
  }
  if {!$create} {
    return NULL
  }
  return [odb::dbNet_create $block $name]
}

# A name ending in + stands for its net or any buffered copy of it, and an
# input takes the copy with a pin nearest the spare, since a reset or another
# wide net has a tree of buffers.
proc nearest_copy {name inst} {
  set nets [list [find_net [string trimright $name +]]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  lassign [$inst getLocation] x0 y0
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc find_pin {name} {
  global block
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash <= 0 || $inst eq "NULL"} {
    error "eco/b0_[set ::level].tcl names pin $name, whose instance the database lacks"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco/b0_[set ::level].tcl names pin $name, which the instance lacks"
  }
  return $iterm
}

# Read the level's change list, which may find its pins with the procedures
# above.
set change_list [file join [file dirname [info script]] .. .. eco b0_$level.tcl]
source $change_list
puts "[llength $steps] steps in eco/b0_$level.tcl"

# Measure the changed paths through the pins that move and the drivers of
# the nets that change driver, and in B0 through the new nets' drivers too.
proc sta_pin {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta_pin $iterm]
    }
  }
  error "[$net getName] has no driver"
}
proc changed_points {} {
  global steps
  set points {}
  foreach step $steps {
    lassign $step kind first second
    switch $kind {
      move {
        lappend points [sta_pin [find_pin $first]]
      }
      redrive {
        lappend points [driver_pin [find_net $first]]
      }
    }
  }
  return $points
}
proc worst_through {points corner delay} {
  set worst 1e9
  foreach path [find_timing_paths -through $points -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
proc report_figures {revision points} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "FIGURE %s_setup_wns_%s_ps %.1f" $revision $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    puts [format "FIGURE %s_hold_wns_%s_ps %.1f" $revision $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    puts [format "FIGURE %s_changed_setup_%s_ps %.1f" $revision $corner [worst_through $points $corner max]]
    puts [format "FIGURE %s_changed_hold_%s_ps %.1f" $revision $corner [worst_through $points $corner min]]
  }
}
set a0_points [changed_points]
report_figures a0 $a0_points
report_checks -through $a0_points -scenes ss -path_delay max -fields {slew capacitance fanout} \
  > $out_dir/reports/a0_changed_setup_ss.rpt
report_checks -through $a0_points -scenes ff -path_delay min -fields {slew capacitance fanout} \
  > $out_dir/reports/a0_changed_hold_ff.rpt

# Find the stage's centre for a spare whose nets have no other cell yet.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $spare_b0_patterns [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  error "no cell matches the B0 stage $spare_b0_patterns"
}
set stage_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Collect the free spares of each kind: a gate with its output on the stub
# that A0's ECO stage drew for it, and every input on its group's tie net, or
# a flop whose D is on it. A gate whose stub the final stage took off has no
# VIA12 on its output, and one made in B0 would change M1's vias, so it is
# left unless its output draws its own V1. For the same reason a spare is
# left if an input that it would take has neither its own V1 nor a VIA12 of
# its tie net on its M1, since the sign-off's frozen check counts a new
# VIA12 as a change to M1.
source [file dirname [info script]]/wire_procs.tcl
proc input_reached {iterm vias} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "V1"} {
      return 1
    }
    if {[$layer getName] eq "M1"} {
      lappend rects $rect
    }
  }
  foreach point $vias {
    lassign $point x y
    foreach rect $rects {
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
        return 1
      }
    }
  }
  return 0
}
set tie_vias {}
set inputs_unreached 0
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] match group kind] || $kind in {tie low}
      || $group in $b0_groups_left} {
    continue
  }
  set tie_net [$block findNet spare_${group}_low]
  if {![dict exists $tie_vias $group]} {
    set vias {}
    if {$tie_net ne "NULL" && [$tie_net getWire] ne "NULL"} {
      foreach shape [step_shapes $block [wire_steps $tie_net]] {
        if {[lrange $shape 0 1] eq {via VIA12}} {
          lappend vias [lrange $shape 2 3]
        }
      }
    }
    dict set tie_vias $group $vias
  }
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && $kind ne "flop"} {
      set net [$iterm getNet]
      set own_via [expr {[lsearch -exact [lmap geometry [$iterm getGeometries] {[lindex $geometry 0] getName}] V1] >= 0}]
      if {$net ne "NULL" && [$net getName] ne "[$inst getName]_[[$iterm getMTerm] getName]"} {
        set idle 0
      } elseif {!$own_via && ($net eq "NULL" || [$net getWire] eq "NULL")} {
        set idle 0
      }
    }
    if {[$iterm isInputSignal] && ($kind ne "flop" || [[$iterm getMTerm] getName] eq "D")
        && [$iterm getNet] ne $tie_net} {
      set idle 0
    }
    if {$idle && [$iterm isInputSignal] && ($kind ne "flop" || [[$iterm getMTerm] getName] eq "D")
        && ![input_reached $iterm [dict get $tie_vias $group]]} {
      set idle 0
      incr inputs_unreached
    }
  }
  if {$idle} {
    dict lappend free [string map {x1 "" x2 ""} $kind] $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "free spares: [llength [dict get $free $kind]] $kind"
}
puts "FIGURE b0_spares_left_unreached $inputs_unreached"

# Take the free spare of a kind nearest the cells on the given nets.
proc nearest_spare {kind nets} {
  global free stage_centre
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  lassign $stage_centre x0 y0
  if {$count > 0} {
    set x0 [expr {$sum_x / $count}]
    set y0 [expr {$sum_y / $count}]
  }
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "no free spare $kind is left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return [list $best $best_distance]
}

# Lift the do-not-touch that A0's flow set on the B0 stage's nets, so that
# the steps can connect to them
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# apply the steps
set touched {}
set used {}
set a0_vias {}
foreach step $steps {
  lassign $step kind first second
  switch $kind {
    spare {
      set nets {}
      foreach {pin name} $second {
        if {![string match *+ $name]} {
          lappend nets [find_net $name 0]
        }
      }
      lassign [nearest_spare $first $nets] inst distance
      lappend used $inst

      # Spares are do-not-touch, on which the database refuses to connect a
      # pin (ODB-0370), so lift it for the change and set it again after.
      $inst setDoNotTouch 0
      foreach {pin name} $second {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "[$inst getName] has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq "[$inst getName]_$pin"} {
          # Drop the output's stub net with its M2, and keep its VIA12's
          # place for the new net, whose route lands there again.
          foreach shape [step_shapes $block [wire_steps $old]] {
            if {[lrange $shape 0 1] eq {via VIA12}} {
              lappend a0_vias [lrange $shape 2 3]
            }
          }
          $iterm disconnect
          odb::dbNet_destroy $old
          set old NULL
        }
        if {[$iterm isOutputSignal] && $old ne "NULL"} {
          # the flop's output stays on its chain and takes the name's loads
          dict set aliases $name $old
          lappend touched $old
          continue
        }
        if {[string match *+ $name]} {
          set net [nearest_copy $name $inst]
        } else {
          set net [find_net $name]
        }
        if {$old ne "NULL"} {
          lappend touched $old
          $iterm disconnect
        }
        $iterm connect $net
        lappend touched $net
      }
      $inst setDoNotTouch 1
      puts [format "%s %s: %s, %.1f um from its nets" $first [$inst getName] $second [expr {$distance / double($dbu)}]]
    }
    move {
      set iterm [find_pin $first]
      set net [find_net $second]
      lappend touched [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
      puts "moved $first to [$net getName]"
    }
    redrive {
      set net [find_net $first]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "$first has no driver to move"
      }
      $driver disconnect
      lappend touched $net
      if {$second ne ""} {
        set a0_net [find_net $second]
        $driver connect $a0_net
        lappend touched $a0_net
      }
      puts "[[$driver getInst] getName] gives up $first[expr {$second eq "" ? "" : " for $second"}]"
    }
  }
}

# Every touched net but a spare group's tie needs one driver and a load.
set rerouted {}
foreach name [lsort -unique [lmap net $touched {$net getName}]] {
  set net [$block findNet $name]
  lappend rerouted $name
  foreach shape [step_shapes $block [wire_steps $net]] {
    if {[lrange $shape 0 1] eq {via VIA12}} {
      lappend a0_vias [lrange $shape 2 3]
    }
  }
  if {[string match spare_*_low [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    error "after the change [$net getName] has $drivers drivers and $loads loads"
  }
}
puts "FIGURE b0_spares_used [llength $used]"
puts "FIGURE b0_nets_rerouted [llength $rerouted]"
puts "rerouted nets: $rerouted"

# Give each pin of a touched net the places where a VIA12 stood on its M1
# in A0, on whichever net. A pin that draws its own V1 and had no VIA12 is
# reached on its own M2 only (marked m2). A pin with neither stops the
# stage, since a new VIA12 would change M1's vias.
proc pin_points {name} {
  global a0_vias block
  set entries {}
  foreach iterm [[$block findNet $name] getITerms] {
    set points {}
    set own_via 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "V1"} {
        set own_via 1
      }
      if {[$layer getName] ne "M1"} {
        continue
      }
      foreach point $a0_vias {
        lassign $point x y
        if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          lappend points $point
        }
      }
    }
    if {[llength $points] == 0 && $own_via} {
      set rects {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M2"} {
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      lappend entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] m2 $rects]
      continue
    }
    if {[llength $points] == 0} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] had no VIA12 in A0, and a new one would change M1's vias"
    }
    lappend entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lsort -unique $points]]
  }
  return $entries
}
set pinned {}
foreach name $rerouted {
  lappend pinned {*}[pin_points $name]
}
puts "FIGURE b0_pins_pinned [llength [lsearch -all -inline -not -index 2 $pinned m2]]"
puts "FIGURE b0_pins_on_m2 [llength [lsearch -all -inline -index 2 $pinned m2]]"

# Route the touched nets in a scratch session that holds every other net, and
# draw their routes here. Each other net keeps its A0 wires exactly, since the
# detailed router moves a neighbour's wires and vias to clear a violation
# otherwise, and it picks every pin's access point again (the held-wiring
# route of the ECO step, as in "An Efficient Timing Closure Methodology in
# ASIC ECO Step", section III 3.3.2 1) 4), where a net's route is deleted and
# routed again while the rest of the design keeps its wiring).
proc write_plan {} {
  global out_dir rerouted pinned
  set stream [open $out_dir/b0_route_nets.txt w]
  puts $stream [join $rerouted "\n"]
  close $stream
  set stream [open $out_dir/b0_pinned.txt w]
  foreach entry $pinned {
    lassign $entry inst pin points rects
    if {$points eq "m2"} {
      foreach rect $rects {
        puts $stream "$inst $pin m2 $rect"
      }
      continue
    }
    foreach point $points {
      puts $stream "$inst $pin $point"
    }
  }
  close $stream
  exec openroad -python -exit -no_splash [file dirname [info script]]/b0_access.py > $out_dir/logs/b0_access.log 2>@1
}
write_db $out_dir/b0_patched.odb
write_plan

# Check the box around the touched nets in A0 with the router's checker, so
# that each round below counts only the markers that the route brings.
proc touched_zone {} {
  global block rerouted dbu
  set low_x 1e9
  set low_y 1e9
  set high_x -1e9
  set high_y -1e9
  foreach name $rerouted {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
  }
  set margin [expr {3 * $dbu}]
  set zone [list [expr {$low_x - $margin}] [expr {$low_y - $margin}] [expr {$high_x + $margin}] [expr {$high_y + $margin}]]
  puts [format "checking %.1f x %.1f um around the touched nets" \
    [expr {([lindex $zone 2] - [lindex $zone 0]) / double($dbu)}] [expr {([lindex $zone 3] - [lindex $zone 1]) / double($dbu)}]]
  return $zone
}
set zone [touched_zone]
proc check_zone {database report} {
  global zone
  set ::env(CHECK_DB) $database
  set ::env(CHECK_BOX) $zone
  set ::env(CHECK_REPORT) $report
  exec openroad -exit -no_init -no_splash -threads $::env(STAGE_THREADS) \
    -log [file rootname $report].log [file dirname [info script]]/b0_check.tcl > /dev/null
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach marker [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    set type [string trim [lindex [split $marker "\n"] 0]]
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker match x0 y0 x1 y1 layer
    set nets [lmap name [regexp -all -inline {net:\S+} $marker] {string range $name 4 end}]
    lappend markers [list $type $layer $x0 $y0 $x1 $y1 [lsort $nets]]
  }
  return $markers
}
set stream [open $out_dir/b0_zone.txt w]
puts $stream $zone
close $stream
set a0_markers [check_zone $a0_dir/final.odb $out_dir/reports/b0_zone_a0.rpt]
puts "FIGURE a0_zone_markers [llength $a0_markers]"

# Route in rounds. Each round routes the touched nets in the scratch session,
# draws the routes here and checks the box. A marker that A0 lacks and that
# a touched net causes against a held net becomes a block for the next round,
# reaching 20 nm past the marker, the corner spacing of M2 and M3, so that the
# route does not meet the same corner from the next track. Where a held net
# that has a block already meets a touched net again, in the same round or a
# later one, a block cannot help, since it may cover the touched net's own A0
# VIA12, so the held net is routed again too, with its blocks gone and its
# own VIA12s pinned. A clock net is only blocked. An unused spare's output
# stub, which has no load to route to, is drawn again on its own VIA12 with
# the reach that keeps the widest margin to the routed M2 (best_stub, as the
# final stage does in A0), which changes M2 only, if that reach keeps more
# margin than its own; otherwise, or if it still meets a touched net after
# that, it is blocked. E20 ended its fourth round on the stub
# of the unused spare_258_NAND2x1 beside its group's rewired tie net, met in
# every round with a block, and on a neighbour promoted in its second round
# that met a held net in its third and fourth, with no round left to route
# that net again.
source [file dirname [info script]]/stub_procs.tcl
set rounds 8
set block_reach 20
set blocks {}
set neighbours {}
set stubs_redrawn {}
proc redraw_stubs {nets} {
  global block stubs_redrawn stubs_kept
  set drawn 0
  set stubs_kept {}
  if {[llength $nets] == 0} {
    return 0
  }
  collect_m2 $block
  foreach net $nets {
    set via ""
    foreach shape [step_shapes $block [wire_steps $net]] {
      if {[lrange $shape 0 1] eq {via VIA12}} {
        set via [lrange $shape 2 3]
      }
    }
    if {$via eq ""} {
      error "the stub of [$net getName] has no VIA12"
    }
    lassign $via via_x via_y
    set low 1e9
    set high -1e9
    foreach shape [step_shapes $block [wire_steps $net]] {
      if {[lindex $shape 0] eq "M2"} {
        lassign $shape layer x0 y0 x1 y1
        set low [expr {min($low, $x0)}]
        set high [expr {max($high, $x1)}]
      }
    }
    set now [stub_margin $net $via_y $low $high]
    lassign [best_stub $net [list $via]] x y before after room
    lappend stubs_redrawn [$net getName]
    if {$room <= $now} {
      puts "  the stub of [$net getName] kept: $now nm of margin, no reach about its VIA12 keeps more"
      lappend stubs_kept $net
      continue
    }
    puts "  drawing the stub of [$net getName] again: $before and $after nm about its VIA12, $room nm of margin (was $now)"
    draw_stub $net $x $y $before $after
    incr drawn
  }
  return $drawn
}
proc new_markers_of {database report} {
  global a0_markers
  set found {}
  foreach marker [check_zone $database $report] {
    if {$marker ni $a0_markers} {
      lappend found $marker
    }
  }
  return $found
}
for {set round 1} {$round <= $rounds} {incr round} {
  set stream [open $out_dir/b0_blocks.txt w]
  puts $stream [join [concat {*}[dict values $blocks]] "\n"]
  close $stream
  exec openroad -exit -no_init -no_splash -threads $::env(STAGE_THREADS) \
    -log $out_dir/logs/b0_route_$round.log [file dirname [info script]]/b0_route.tcl > /dev/null
  set routes {}
  source $out_dir/b0_routes.tcl
  foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $routes $name] || [llength [dict get $routes $name]] == 0} {
      error "the scratch session left $name without a route"
    }
    encode_wire $net [dict get $routes $name]
    foreach shape [step_shapes $block [dict get $routes $name]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x0 y0
        set x1 $x0
        set y1 $y0
      } else {
        lassign $shape layer x0 y0 x1 y1
      }
      if {$x0 < [lindex $zone 0] || $y0 < [lindex $zone 1] || $x1 > [lindex $zone 2] || $y1 > [lindex $zone 3]} {
        error "the route of $name leaves the checked box at $x0 $y0"
      }
    }
  }
  write_db $out_dir/b0_round.odb
  set new_markers {}
  foreach marker [check_zone $out_dir/b0_round.odb $out_dir/reports/b0_zone_$round.rpt] {
    if {$marker ni $a0_markers} {
      lappend new_markers $marker
    }
  }
  puts "round $round: [llength $new_markers] new markers"
  if {[llength $new_markers] == 0} {
    break
  }
  set promoted {}
  set stubs {}
  foreach marker $new_markers {
    lassign $marker type layer x0 y0 x1 y1 nets
    puts "  $type on $layer at $x0 $y0 $x1 $y1: $nets"
    set held [lmap name $nets {expr {$name in $rerouted ? [continue] : $name}}]
    if {[llength $held] != 1 || [llength $nets] != 2} {
      continue
    }
    set name [lindex $held 0]
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 1 && [string match spare_*_Y [$net getName]] && [$net getWire] ne "NULL"
        && [$net getName] ni $stubs_redrawn} {
      lappend stubs $net
      continue
    }
    if {[dict exists $blocks $name] && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL" && $pins > 1} {
      lappend promoted $net
      continue
    }
    dict lappend blocks $name [list $layer [expr {round($x0 * $dbu) - $block_reach}] [expr {round($y0 * $dbu) - $block_reach}] \
      [expr {round($x1 * $dbu) + $block_reach}] [expr {round($y1 * $dbu) + $block_reach}]]
  }
  set redrawn [redraw_stubs [lsort -unique $stubs]]
  # a stub that no reach helps is blocked, as a clock net is
  foreach net $stubs_kept {
    foreach marker $new_markers {
      lassign $marker type layer x0 y0 x1 y1 nets
      if {[$net getName] in [lmap name $nets {string map {\\ ""} $name}]} {
        dict lappend blocks [$net getName] [list $layer [expr {round($x0 * $dbu) - $block_reach}] \
          [expr {round($y0 * $dbu) - $block_reach}] [expr {round($x1 * $dbu) + $block_reach}] [expr {round($y1 * $dbu) + $block_reach}]]
      }
    }
  }
  if {$redrawn > 0 && ([llength $promoted] == 0 || $round == $rounds)} {
    # no route follows in this round: check the stubs drawn again here
    write_db $out_dir/b0_round.odb
    set new_markers [new_markers_of $out_dir/b0_round.odb $out_dir/reports/b0_zone_${round}_stubs.rpt]
    puts "round $round, stubs drawn again: [llength $new_markers] new markers"
    if {[llength $new_markers] == 0} {
      break
    }
  }
  if {[llength $promoted] == 0 || $round == $rounds} {
    continue
  }

  # Route the promoted neighbours again, each pin on its A0 VIA12, and check
  # the larger box that they may need.
  foreach net [lsort -unique $promoted] {
    set name [$net getName]
    puts "  routing $name again"
    foreach shape [step_shapes $block [wire_steps $net]] {
      if {[lrange $shape 0 1] eq {via VIA12}} {
        lappend a0_vias [lrange $shape 2 3]
      }
    }
    foreach key [dict keys $blocks] {
      if {[string map {\\ ""} $key] eq [string map {\\ ""} $name]} {
        dict unset blocks $key
      }
    }
    lappend rerouted $name
    lappend neighbours $name
    lappend pinned {*}[pin_points $name]
  }
  write_plan
  set wider [touched_zone]
  if {$wider ne $zone} {
    set zone $wider
    set stream [open $out_dir/b0_zone.txt w]
    puts $stream $zone
    close $stream
    set a0_markers [check_zone $a0_dir/final.odb $out_dir/reports/b0_zone_a0.rpt]
  }
}
puts "FIGURE b0_neighbours_rerouted [llength $neighbours]"
puts "FIGURE b0_stubs_marked [llength $stubs_redrawn]"
file delete $out_dir/b0_round.odb
puts "FIGURE b0_route_rounds [expr {min($round, $rounds)}]"
puts "FIGURE b0_new_markers [llength $new_markers]"

# Count the VIA12s of the touched nets that left their A0 place or stand
# in a new one, even wholly inside a pin's M1, since the sign-off's frozen
# check counts either as a change to M1.
set b0_vias {}
foreach name $rerouted {
  foreach shape [step_shapes $block [dict get $routes $name]] {
    if {[lrange $shape 0 1] eq {via VIA12}} {
      lappend b0_vias [lrange $shape 2 3]
    }
  }
}
set moved 0
foreach point [lsort -unique $a0_vias] {
  if {$point ni $b0_vias && ![via_inside_pin $block {*}$point $rerouted]} {
    puts "A0 VIA12 at $point is gone"
    incr moved
  }
}
foreach point [lsort -unique $b0_vias] {
  if {$point ni $a0_vias} {
    puts "new VIA12 at $point"
    incr moved
  }
}
puts "FIGURE b0_via12_moved $moved"

# prove that every instance kept its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $instances $name]} {
    puts "added: $name $now"
    incr changed
  } elseif {[dict get $instances $name] ne $now} {
    puts "changed: $name [dict get $instances $name] to $now"
    incr changed
  }
  dict unset instances $name
}
foreach name [dict keys $instances] {
  puts "removed: $name"
  incr changed
}
puts "FIGURE b0_instances_changed $changed"
if {$changed > 0} {
  error "the change added, removed, moved or resized $changed instances"
}

# Write the views for the stream before extraction, which drops the router's
# patches.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# B0 timing through the same points and every new net
set b0_points [changed_points]
foreach name $rerouted {
  if {[string match b0_* $name]} {
    lappend b0_points [driver_pin [$block findNet $name]]
  }
}
report_figures b0 $b0_points
report_checks -through $b0_points -scenes ss -path_delay max -fields {slew capacitance fanout} \
  > $out_dir/reports/b0_changed_setup_ss.rpt
report_checks -through $b0_points -scenes ff -path_delay min -fields {slew capacitance fanout} \
  > $out_dir/reports/b0_changed_hold_ff.rpt
