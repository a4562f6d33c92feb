# Top repair and detailed placement in the corridors
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/top_libraries.tcl
source [file dirname [info script]]/repair_procs.tcl
read_db $out_dir/3_spares.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use
# The partitions' views carry no slew limit on their pins, so repair never saw
# the far end of a net into a partition: P6's route read 843.7 ps at
# u_tally/freed_valid[0], after 281 ps of wire from place6352 (BUFx4f, 82.8 ps
# at its own pin). Hold every pin to the cell library's limit.
set_max_transition 320 [current_design]
set max_routing_layer M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Free scan_en and test_mode, which both modes hold constant, so that repair
# buffers their nets. Sign-off judges slew on them too: in P4 the test_mode
# net reached its one inverter across the die at 1.49 ns.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer every input and output port next to its pin, so that no port meets
# logic directly; the scan stage has already put a buffer at each chain end.
puts "FIGURE place_input_port_buffers [buffer_port_nets INPUT place_in_buffer]"
puts "FIGURE place_output_port_buffers [buffer_port_nets OUTPUT place_out_buffer]"

# Give each partition pin that synthesis tied to a constant a tie cell of its
# own, placed at the pin for the next legalization, so that no tie net runs
# across the die: in P7 one TIELO drove rcl_tag[2] and rcl_tag[3] of all four
# banks, at 1.40 ns of slew at u_bank3. Tie cells that then drive nothing are
# removed. The spares' ties (spare_*) are left. Returns the number of ties added.
proc split_partition_ties {prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set tie [odb::dbInst_create $block $master ${prefix}_$added]
      set tie_net [odb::dbNet_create $block ${prefix}_${added}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $tie setPlacementStatus PLACED
      incr added
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  return $added
}
puts "FIGURE place_partition_ties [split_partition_ties place_tie]"

# fix slew, capacitance and fanout, then setup, on placement parasitics
estimate_parasitics -placement
repair_design

# Hold them at 0 again for setup repair, since their paths are timed in shift mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_pin_swap

# legalize with a free site beside each cell for pin access
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
