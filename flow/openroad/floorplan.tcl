# Partition floorplan
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

# read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(SYNTH_V)
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# size the core at the target utilization, spares and taps included
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set partition_height $::env(PARTITION_HEIGHT)
set margin [expr {$core_margin_rows * $row_height}]
set rows [expr {int(round($partition_height / $row_height)) - 2 * $core_margin_rows}]
set core_height [expr {$rows * $row_height}]
set height [expr {$core_height + 2 * $margin}]
set spare_area [expr {$spare_share * $cell_area}]
set core_width [expr {($cell_area + $spare_area + $macro_area) / ($target_utilization * $core_height)}]

# add a tap every tap distance in each row, plus the row ends and macro edges
set tap_count [expr {$rows * (int($core_width / $tap_distance) + 2 + 2 * [llength $macros] / 4)}]
set tap_total [expr {$tap_count * $tap_area}]
set core_width [expr {($cell_area + $spare_area + $macro_area + $tap_total) / ($target_utilization * $core_height)}]
set width [expr {$core_width + 2 * $margin}]

# widen a small netlist to fit two macro pairs and the pin gap
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $pin_column + 2 * $macro_width}]
set min_width [expr {2 * $pair_width + $pin_column}]
if {$width < $min_width} {
  puts [format "WARNING: outline widened from %.1f to %.1f um for the macros" $width $min_width]
  set width $min_width
}
set width [expr {ceil($width / $site_width) * $site_width}]
set core_width [expr {$width - 2 * $margin}]
set used [expr {$cell_area + $spare_area + $macro_area + $tap_total}]
set outline [open $out_dir/reports/outline.rpt w]
puts $outline [format "cells %d, area %.1f um2 with scan flops" $cell_count $cell_area]
puts $outline [format "spares %.1f um2, taps about %.1f um2, macros %.1f um2" $spare_area $tap_total $macro_area]
puts $outline [format "outline %.3f x %.3f um, utilization %.1f%%" $width $height [expr {100.0 * $used / ($core_width * $core_height)}]]
puts $outline [format "core %.3f x %.3f um inside a margin of %.2f um" $core_width $core_height $margin]
close $outline
puts [format "outline %.3f x %.3f um from %.1f um2 of cells" $width $height $cell_area]

# keep the edge rails inside the die
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# sort the macros by their generate index
proc macro_index {inst} {
  if {[regexp {\[(\d+)\]} [$inst getName] -> index]} {
    return $index
  }
  return 0
}
set macros [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $macros]
if {[llength $macros] != 8} {
  error "expected 8 macros, found [llength $macros]"
}

# place back-to-back pairs, north R0 and MY, south MX and R180, read data toward the middle band
set pair_x [list $pin_column [expr {$width - $pin_column - 2 * $macro_width}]]

# Put each pair's pins between two M5 tracks (pitch 48 nm, offset 12 nm), with
# the pair 28 nm past a multiple of the pitch. Where a track ran through the
# pins of an east-facing macro, the router found no path to them (DRT-0255).
set snapped {}
foreach x $pair_x direction {up down} {
  set steps [expr {(round($x * $dbu) - 28) / 48.0}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  lappend snapped [expr {(int($steps) * 48 + 28) / double($dbu)}]
}
set pair_x $snapped
set bands [list \
  [list [expr {$height - $macro_height}] R0 MY] \
  [list 0.0 MX R180]]

# Put the pins on M4 tracks (pitch 48 nm, offset 12 nm), moving a band by less
# than a pitch away from the edge. Off the tracks, every pin access needed a
# jog, and the bank's first detailed-route pass left 7,689 violations, against
# 528 with the pins on the tracks.
set master [[lindex $macros 0] getMaster]
set pin_y ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
set master_height [$master getHeight]
set snapped {}
foreach band $bands {
  lassign $band y left right
  set lly [expr {round($y * $dbu)}]
  if {$left eq "R0"} {
    set phase [expr {(12 - $pin_y) % 48}]
    set lly [expr {$lly - (($lly - $phase) % 48)}]
  } else {
    set phase [expr {(12 - ($master_height - $pin_y)) % 48}]
    set lly [expr {$lly + ((48 - ($lly - $phase) % 48) % 48)}]
  }
  lappend snapped [list [expr {$lly / double($dbu)}] $left $right]
}
set bands $snapped

set index 0
foreach band $bands {
  lassign $band y left right
  foreach x $pair_x {
    foreach orient [list $left $right] offset [list 0.0 $macro_width] {
      set inst [lindex $macros $index]
      set llx [expr {round(($x + $offset) * $dbu)}]
      set lly [expr {round($y * $dbu)}]
      $inst setOrient $orient
      $inst setLocation $llx $lly
      $inst setPlacementStatus FIRM
      incr index
    }
  }
}

# print where the macros landed
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# group the ports by edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}
if {$level eq "pbm_bank"} {
  set north [port_names {lnk_* free_* cfg_*}]
  set south [port_names {tx* rcl_* res_*}]
} else {
  set north [port_names {adm_* verdict_* free_cells* link_* cfg_*}]
  set south [port_names {txq* drop_* freed_* pending_full}]
}
set east [port_names {scan_*}]
set centre {clk rst_n}
set all [port_names *]
set left_over {}
foreach name $all {
  if {$name ni [concat $north $south $east $centre]} {
    lappend left_over $name
  }
}
if {[llength $left_over] > 0} {
  error "ports without an edge: $left_over"
}

# put clock and reset at the north centre
set centre_x [expr {$width / 2}]
set pitch 0.048
foreach name $centre offset {-0.24 0.24} {
  set x [expr {round(($centre_x + $offset) / $pitch) * $pitch + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.168} -force_to_die_boundary
}

# keep bus pins near the middle, at about 0.2 um a pin, inside the macros' pin columns
set gap_left [expr {$pin_column + 2 * $macro_width}]
set gap_right [expr {$width - $gap_left}]
foreach edge {top bottom} names [list $north $south] {
  set half [expr {max(8.0, 0.1 * [llength $names])}]
  set low [expr {max($gap_left, $centre_x - $half)}]
  set high [expr {min($gap_right, $centre_x + $half)}]
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
}
set_io_pin_constraint -region right:[expr {$height / 2 - 10}]-[expr {$height / 2 + 10}] -pin_names $east
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $out_dir/1_floorplan.odb
