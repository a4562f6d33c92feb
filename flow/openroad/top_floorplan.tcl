# Top floorplan over the partition abstracts
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

# read the netlist and the partitions' views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {pbm_bank pbm_tally} {
  set views [expr {[info exists ::env(VIEWS_$partition)] ? $::env(VIEWS_$partition) : "build/$partition"}]
  read_lef $views/$partition.lef
  foreach corner $corners {
    read_liberty -corner $corner $views/${partition}_$corner.lib
  }
}
read_verilog $::env(SYNTH_V)
link_design $level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# size the strip from west to east, ring node region first, then the partitions with channels
set ring_width 20.0
set channel 6.0
# Global routing of the first top placement overflowed in corridors of 12 and
# 14 um (34,673 overflow on M2 to M6), so both are widened by 6 um.
set north_corridor 18.0
set south_corridor 20.0
set order {u_bank0 u_bank1 u_tally u_bank2 u_bank3}
set width $ring_width
set part_height 0.0
foreach name $order {
  set master [[$block findInst $name] getMaster]
  set width [expr {$width + [$master getWidth] / double($dbu) + $channel}]
  set part_height [expr {max($part_height, [$master getHeight] / double($dbu))}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil(($south_corridor + $part_height + $north_corridor) / $row_height) * $row_height}]
set margin [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "top outline %.3f x %.3f um" $width $height]

# Place the partitions on the south corridor's edge, each origin on a common
# multiple of the M3, M4 and M5 pitches and the site, so that the partitions'
# pins lie on the top's tracks.
set grid_x 432
set grid_y 48
set x $ring_width
set y [expr {int(ceil(round($south_corridor * $dbu) / double($grid_y))) * $grid_y}]
foreach name $order {
  set inst [$block findInst $name]
  set llx [expr {int(ceil(round($x * $dbu) / double($grid_x))) * $grid_x}]
  $inst setOrient R0
  $inst setLocation $llx $y
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" $name [expr {$llx / double($dbu)}] [expr {$y / double($dbu)}]]
  set x [expr {$llx / double($dbu) + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# cut rows under the partitions and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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
set north [port_names {ing_*}]
set south [port_names {egr_*}]
set west [port_names {mgmt_*}]
set east [port_names {test_mode scan_*}]

# put clock and reset at the north centre, where the trunk starts in the north corridor
set centre_x [expr {$width / 2}]
foreach name {clk rst_n} offset {-0.24 0.24} {
  set pin_x [expr {round(($centre_x + $offset) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $pin_x $height] -pin_size {0.024 0.168} -force_to_die_boundary
}

# keep bus pins over the steering logic around the tally, the ring on the west and test on the east
set spread 60.0
set tally_box [[$block findInst u_tally] getBBox]
set tally_centre [expr {([$tally_box xMin] + [$tally_box xMax]) / 2.0 / $dbu}]
set low [expr {$tally_centre - $spread}]
set high [expr {$tally_centre + $spread}]
set_io_pin_constraint -region top:$low-$high -pin_names $north
set_io_pin_constraint -region bottom:$low-$high -pin_names $south
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
