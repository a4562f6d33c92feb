# Top IR drop with the partitions' current on their pins
#
# Run by scripts/ir_spread.py, which passes its settings in IR_* variables,
# reads the power figures, solves the exported networks and judges the drop.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out $::env(IR_OUT)
set rails {VDD VSS}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_table {path} {
  set table [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} { fail "$path: line not understood: $line" }
    dict set table {*}$fields
  }
  close $handle
  return $table
}

# read the design, with a typical kit Liberty for its units only
read_liberty $::env(IR_LIBERTY)
if {[string match *.def $::env(IR_DB)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(IR_LEFS) { read_lef $lef }
  read_def $::env(IR_DB)
} else {
  read_db $::env(IR_DB)
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set unit [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Take the platform's resistances. They are given per um of a minimum-width
# wire, and OpenROAD keeps them per square, as the sign-off command uses them.
source $platform/setRC.tcl
foreach layer {M6 V6 M7} {
  puts "resistance of $layer: [format %.3f [[$tech findLayer $layer] getResistance]] ohm"
}

# Write one tap master for each rail, a small block with a single supply pin.
# The solver takes a block's current at one node, so a row of taps along each
# pin strap places the partition's current where its own grid draws it.
set half 32
set taps [open $out/taps.lef w]
puts $taps "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail $rails use {POWER GROUND} {
  set side [expr {2.0 * $half / $unit}]
  puts $taps "MACRO ir_tap_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $taps "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $taps "        RECT 0 0 $side $side ;\n    END\n  END $rail\nEND ir_tap_$rail"
}
puts $taps "END LIBRARY"
close $taps
read_lef $out/taps.lef

# clear every instance's power, so that nothing comes from Liberty
foreach inst [$block getInsts] {
  psm::set_inst_power $inst $scene 0.0
}

# Spread each partition's power over its supply pins on M6, in pieces of
# IR_PIECE um. The partition keeps its own node, now without current, which
# ties its straps together in its centre column as its own grid would.
set partitions [read_table $::env(IR_PARTITIONS)]
set piece [expr {round($::env(IR_PIECE) * $unit)}]
set listing [open $out/taps.txt w]
set tap_powers [open $out/tap_powers.txt w]
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partitions $master]} continue
  set name [$inst getName]
  set watts [dict get $partitions $master]
  dict incr found $master
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { fail "$name is placed $orient; only R0, MX, MY and R180 are handled" }

  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { fail "no net $rail" }
    set iterm [$inst findITerm $rail]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { fail "$name has no pin $rail on net $rail" }

    # collect the pin shapes in the top's coordinates
    set straps {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        lappend straps [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
      }
    }
    if {[llength $straps] == 0} { fail "$name has no $rail pin shape on M6" }
    set length 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }

    # place a tap at the middle of every piece, with the piece's share of the power
    set tap_master [$db findMaster ir_tap_$rail]
    set count 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set along [expr {$x2 - $x1 >= $y2 - $y1}]
      set span [expr {$along ? $x2 - $x1 : $y2 - $y1}]
      set pieces [expr {max(1, int(ceil(double($span) / $piece)))}]
      for {set i 0} {$i < $pieces} {incr i} {
        set middle [expr {($along ? $x1 : $y1) + round((double($i) + 0.5) * $span / $pieces)}]
        set tap [odb::dbInst_create $block $tap_master $name.ir_tap_${rail}_$count]
        if {$along} {
          $tap setLocation [expr {$middle - $half}] [expr {($y1 + $y2) / 2 - $half}]
        } else {
          $tap setLocation [expr {($x1 + $x2) / 2 - $half}] [expr {$middle - $half}]
        }
        $tap setPlacementStatus FIRM
        [$tap findITerm $rail] connect $net
        set share [expr {$watts * double($span) / $pieces / $length}]
        psm::set_inst_power $tap $scene $share
        puts $tap_powers "[$tap getName]\t$share"
        incr count
      }
    }
    puts $listing "$name $rail [llength $straps] [expr {double($length) / $unit}] $count $watts"
    puts "$name $rail: [format %.2f [expr {$watts * 1000}]] mW over [llength $straps] pin shapes on M6,\
      [format %.1f [expr {double($length) / $unit}]] um, in $count taps"
  }
}
close $listing
close $tap_powers
foreach master [dict keys $partitions] {
  if {![dict exists $found $master]} { fail "no instance of $master in the database" }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match ir_tap_* [$master getName]] && ![dict exists $partitions [$master getName]]} {
    fail "[$inst getName] is a block of [$master getName], which has no power figure"
  }
}

# Set the top's own cells at their power. The table gives names without the
# database's escapes, as the sign-off command writes them.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set powers [read_table $::env(IR_POWERS)]
set top_watts 0.0
dict for {name watts} $powers {
  if {![dict exists $by_name $name]} { fail "$name, in the top's power table, is not in the database" }
  set inst [dict get $by_name $name]
  if {![$inst isPlaced]} { fail "$name, in the top's power table, is not placed" }
  psm::set_inst_power $inst $scene $watts
  set top_watts [expr {$top_watts + $watts}]
}
puts "top cells: [dict size $powers] instances, [format %.3f [expr {$top_watts * 1000}]] mW"

# list the cells with signal pins that the table leaves out
set missing {}
dict for {name inst} $by_name {
  set master [$inst getMaster]
  if {[dict exists $powers $name] || [$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend missing $name
      break
    }
  }
}
puts "top cells without power: [llength $missing] [lrange $missing 0 4]"

# Write each rail's pins on their highest layer, where the rail is fed along
# their whole length as the sign-off command feeds a level.
set sources [open $out/sources.txt w]
foreach rail $rails {
  set pins {}
  set top_level 0
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        lappend pins [list [$layer getRoutingLevel] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach pin $pins {
    if {[lindex $pin 0] == $top_level} { puts $sources "$rail [lrange $pin 1 end]" }
  }
}
close $sources

# Solve each rail in OpenROAD for the place of every instance's node, then
# export its network. The solver's own voltages are not used, since at cells
# of a placed top it gives drops of up to 100 mV with no current at all.
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
}
foreach rail $rails {
  puts "exporting $rail"
  analyze_power_grid -net $rail -source_type FULL -voltage_file $out/$rail.voltage.csv

  # Only the resistors of the export are used. Without a solve before it,
  # write_pg_spice stops with "map::at" while it lists the sinks.
  if {[catch {write_pg_spice -net $rail -source_type FULL $out/$rail.sp} message]} {
    puts "write_pg_spice $rail: $message"
  }
}
puts "EXPORTED $unit"
