# Fill, the final views and extraction
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/5_eco.odb
set block [ord::get_db_block]

# Remove the tie cells and buffers left driving nothing. Synthesis drove each
# scan_out through a buffer from a tie cell, and once the scan stage moved the
# port to its chain, the netlist named that buffer as a second driver of the
# port. Spares are do-not-touch and stay.
set removed 0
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
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "FIGURE dead_drivers_removed $removed"

# Fill every empty site with fillers of each Vt flavor, since the filler
# placer matches the implant of each gap (an LVT gap took no RVT filler,
# DPL-0050).
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and the DEF for the stream before extraction, which drops
# the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# extract for the partition views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
