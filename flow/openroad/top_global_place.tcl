# Top global placement in the corridors
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/top_libraries.tcl
read_db $out_dir/2_scan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use

# the top routes signals on M2 to M7
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Spread the top's cells along the corridors at a lower density, to leave
# horizontal tracks for the buses that run past them.
set top_density 0.35
global_placement -timing_driven -routability_driven -density $top_density -pad_left 1 -pad_right 1

# Fence the walker where most of it lies in the south corridor, and place
# again. Left free, the placer pulled one reclaim credit counter to the north
# corridor by its credit return, and the counter's own update path then
# crossed the partitions' row twice, 798 ps of data path at SS (P9, P12 and
# P13).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set walker {}
set walker_area 0.0
set south_x {}
foreach inst [$block getInsts] {
  if {[string match u_walker.* [$inst getName]]} {
    lappend walker $inst
    set master [$inst getMaster]
    set walker_area [expr {$walker_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y
    if {$y < $row_bottom} {
      lappend south_x $x
    }
  }
}
set centre [lindex [lsort -integer $south_x] [expr {[llength $south_x] / 2}]]
set fence_utilization 0.4
set fence_height [expr {round(34 * $row_height * $dbu)}]
set fence_width [expr {round($walker_area / $fence_utilization / ($fence_height / double($dbu)) * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set x_low [expr {($centre - $fence_width / 2) / $site * $site}]
set row [expr {round($row_height * $dbu)}]
set y_high [expr {$row_bottom - 2 * $row}]
set y_high [expr {$y_high - $y_high % $row}]
set walker_region [odb::dbRegion_create $block walker]
$walker_region setRegionType EXCLUSIVE
odb::dbBox_create $walker_region $x_low [expr {$y_high - $fence_height}] [expr {$x_low + $fence_width}] $y_high
set walker_group [odb::dbGroup_create $walker_region walker]
foreach inst $walker {
  $walker_group addInst $inst
}
puts [format "walker: %d cells, %.1f um2, fenced at x %.3f to %.3f, y %.3f to %.3f um" [llength $walker] $walker_area \
  [expr {$x_low / double($dbu)}] [expr {($x_low + $fence_width) / double($dbu)}] \
  [expr {($y_high - $fence_height) / double($dbu)}] [expr {$y_high / double($dbu)}]]
global_placement -timing_driven -routability_driven -density $top_density -pad_left 1 -pad_right 1

# Take the fence off again before legalization, since the detailed placer
# crashes on a region once padding is set (a segmentation fault in its
# padding check). The walker's cells stay where this placement left them.
foreach inst $walker {
  $walker_group removeInst $inst
}
odb::dbGroup_destroy $walker_group
odb::dbRegion_destroy $walker_region
write_db $out_dir/3_gpl.odb
