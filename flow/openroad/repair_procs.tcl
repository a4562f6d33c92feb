# Repair bounds shared by the placement, tree and routing stages

# Find a partition's B0 stage as a list of {name options}, where the options
# select its paths for find_timing_paths, report_checks or set_max_delay.
# Synthesis renames the gates inside the bank's arbiter, so the bank's stage
# is found by every grant net, which the B0 change lengthens, and by the
# arbiter's own flop. The tally's is found by the verdict net and by the flops
# that take the verdict, the compare stage's and each lane's copy, since
# synthesis feeds the lanes from copies of the verdict logic. A name that
# finds nothing is an error, never an empty stage.
proc b0_stage_groups {level} {
  switch $level {
    pbm_bank {
      set nets {grant_tx0 grant_tx1 grant_reclaim grant_config grant_pop}
      set cells {u_arbiter.*}
      set cell_options {-from -to}
    }
    pbm_tally {
      set nets {u_compare.admit}
      set cells {u_compare.* g_macro*.u_lane.admitted*}
      set cell_options {-to}
    }
    default {
      error "$level has no B0 stage"
    }
  }
  set groups {}
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "B0 stage of $level: [llength $net] nets named $name"
    }
    lappend groups [list "through $name" [list -through $net]]
  }
  foreach pattern $cells {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "B0 stage of $level: no cell matches $pattern"
    }
    foreach option $cell_options {
      lappend groups [list "[string trimleft $option -] $pattern" [list $option $found]]
    }
  }
  return $groups
}

# Keep the B0 stage's nets, and the tally's merged counts that B0 reads, from
# buffer removal and rebuffering, so that the margin check and the metal-only
# change find them by name on the routed database
proc keep_b0_stage_nets {} {
  set level [[ord::get_db_block] getName]
  switch $level {
    pbm_bank {
      set names {grant_tx0 grant_tx1 grant_reclaim grant_config grant_pop}
    }
    pbm_tally {
      set names {u_compare.admit u_compare.pick_base* u_compare.pick_alt_base*}
    }
    default {
      return
    }
  }
  foreach name $names {
    set nets [get_nets -quiet $name]
    if {[llength $nets] == 0} {
      error "no net of $level matches $name"
    }
    set_dont_touch $nets
  }
}

# Repair the B0 stages to 300 ps of setup margin, since a metal-only change
# adds gate levels on spares there. The bound serves repair alone: the reports
# and sign-off read the SDC without it.
proc bound_b0_stages {} {
  set level [[ord::get_db_block] getName]
  if {$level ni {pbm_bank pbm_tally}} {
    return
  }
  set bound [expr {888.8 - 27.0 - 300.0}]
  foreach group [b0_stage_groups $level] {
    set_max_delay $bound {*}[lindex $group 1]
  }
}

# Repair hold with scan_en free, so that the shift paths between neighbours in a
# chain get their delay too, then hold it at 0 again for the functional checks.
proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Put a buffer between each port of the given direction (INPUT or OUTPUT) and
# the logic it meets, next to the port, so that sign-off sees a buffer or an
# inverter on every port. A port already behind a lone buffer or inverter, the
# clock ports and unconnected ports are left. The new instance sits at the pin
# for the next legalization. Returns the number of buffers added.
proc buffer_port_nets {direction prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$bterm getName] in {clk mgmt_clk}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$direction eq "OUTPUT"} {
      if {$driver eq "" || ([llength $loads] == 0 && [llength [$net getBTerms]] == 1
          && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]])} {
        continue
      }
    } else {
      if {[llength $loads] == 0 || ([llength $loads] == 1
          && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
        continue
      }
    }
    set name ${prefix}_$added
    set buffer [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block ${name}_net]
    if {$direction eq "OUTPUT"} {
      # The driver's net gives up the port's name, or the netlist would join
      # it to the port again through the buffer.
      if {[$net getName] eq [$bterm getName]} {
        $net rename ${name}_source
      }
      $bterm connect $new
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
    } else {
      # the loads move to the buffer's output; the port keeps its net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr added
  }
  return $added
}
