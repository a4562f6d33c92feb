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

# Bring each of the walker's reclaim credit counters to the cells it talks
# to. Global placement left P13's g_rcl_credit[3] (five registers and their
# next-state logic) in the north corridor at x 231 to 234 um, y 114 to
# 119 um, while every pin that the counter reaches lies in the south corridor
# (the walker's arbitration at x 266 to 272 um, y 7 to 16 um) or on its
# bank's south edge: its update crossed the partitions' row twice, with three
# far pins at 324.6 ps of slew, and missed sign-off's setup by 21.8 ps. A
# counter's group is its registers, found by name, and every cell whose
# loads all lie in the group or whose drivers all do, found from the
# netlist, leaving out scan and nets of more than 16 pins. A group whose
# centre lies more than 40 um from the median of the pins outside it that its
# nets reach moves there, every cell of it onto that point, and the
# legalization below spreads it beside the point (a group that kept its shape
# would carry the cells already there away: P13's counter 3 had some in the
# south corridor); every other cell keeps its global placement.
proc credit_counter_group {block index} {
  set group {}
  foreach inst [$block getInsts] {
    if {[string first "u_walker.g_rcl_credit\\\[$index\\\].u_credit." [$inst getName]] == 0} {
      dict set group [$inst getName] $inst
    }
  }
  if {[dict size $group] == 0} {
    error "place: no registers of the walker's credit counter $index"
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict values $group] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![group_net $net $iterm]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $group [$cell getName]] || [[$other getMTerm] getName] in {SI SE}
              || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$cell getMaster] getName]]
              || [[$cell getMaster] isBlock] || [$cell isDoNotTouch]} {
            continue
          }
          set loads_in 1
          set drivers_in 1
          set inputs 0
          foreach pin [$cell getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND CLOCK}} {
              continue
            }
            if {[$pin isOutputSignal]} {
              if {[llength [$pin_net getBTerms]] > 0} {
                set loads_in 0
              }
              foreach load [$pin_net getITerms] {
                if {[$load getInst] ne $cell && ![dict exists $group [[$load getInst] getName]]} {
                  set loads_in 0
                }
              }
            } else {
              incr inputs
              set driven 0
              foreach driver [$pin_net getITerms] {
                if {[$driver isOutputSignal] && [dict exists $group [[$driver getInst] getName]]} {
                  set driven 1
                }
              }
              if {!$driven} {
                set drivers_in 0
              }
            }
          }
          if {$loads_in || ($drivers_in && $inputs > 0)} {
            dict set group [$cell getName] $cell
            set changed 1
          }
        }
      }
    }
  }
  return [dict values $group]
}
proc group_net {net iterm} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
    && [llength [$net getITerms]] <= 16 && [[$iterm getMTerm] getName] ni {SI SE}}]
}
proc relocate_credit_counters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  for {set index 0} {$index < 4} {incr index} {
    set cells [credit_counter_group $block $index]
    set names [lmap cell $cells {$cell getName}]
    set xs {}
    set ys {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![group_net $net $iterm]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getName] in $names || [[$other getMTerm] getName] in {SI SE}} {
            continue
          }
          lassign [$other getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      error "place: the walker's credit counter $index reaches no pin outside itself"
    }
    set target_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set target_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set distance [expr {hypot($target_x - $centre_x, $target_y - $centre_y) / $dbu}]
    set verdict kept
    if {$distance > 40.0} {
      foreach cell $cells {
        $cell setLocation $target_x $target_y
      }
      set verdict moved
      incr moved
    }
    puts [format "credit counter %d: %d cells, %d outside pins, centre %.1f %.1f um, their median %.1f %.1f um, %.1f um apart: %s" \
      $index [llength $cells] [llength $xs] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
      [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] $distance $verdict]
  }
  return $moved
}
puts "FIGURE place_credit_counters_moved [relocate_credit_counters]"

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
