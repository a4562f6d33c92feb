# Threshold-voltage swaps for the last setup and hold misses
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_procs.tcl
if {$level eq "pbm"} {
  source [file dirname [info script]]/top_libraries.tcl
} else {
  source [file dirname [info script]]/libraries.tcl
}
read_db $out_dir/$eco_input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Time the routed wires as the final stage extracts them. Extraction drops the
# router's patches from the database, so these sessions write no database,
# only the list of swaps that the ECO stage applies. The extraction runs in a
# session of its own and is read here as SPEF: a timer that holds the
# extraction itself read the bank's path issue_index[3] to forward_entry[1] at
# +177 ps where its SPEF, and sign-off, read -0.9 ps.
if {$::env(ECO_VT_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/reports/${eco_tag}_vt.spef
  exit
}
read_spef $out_dir/reports/${eco_tag}_vt.spef

# The top's clock roots on the routed wires. The tree and global-route
# stages padded the roots (the partitions' clock pins, the taps of the top's
# register groups and the trunk's clock gates) to one arrival on estimated
# wires, and the trial top P7's routed trunk then spread the partitions' pins
# over 43.4 ps where global routing had them within 19.3 ps, so that three
# partitions' registers saw the clock 24 to 37 ps after the top's. This
# session pads every root more than 10 ps ahead of the latest with delay
# buffers (arrivals in the timer's unit, ps); the later sessions time the
# pads, and the ECO stage inserts and routes them. Port budgets count from the registers' mean arrival, so a
# later clock moves them with it.
# A partition's tree is built to the common insertion delay at SS on
# placement parasitics (the tree stage's root delay buffers), and reads more
# once routed and extracted: T11's tally 315.9 ps against 300.6 ps at the
# tree stage and the target of 300 +- 15 ps, B15's bank 311.3 against 300.1.
# This session reads the routed insertion and takes off a root delay buffer
# for each 18 ps (one BUFx2 of the chain) that it lies more than 10 ps over
# the target, nearest the clock port first; every register and macro of the
# partition moves by the same amount, and the port budgets with them.
if {$eco_round == 1 && $level ne "pbm"} {
  if {$::env(ECO_VT_STEP) eq "clock"} {
    set target [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 300.0}]
    set insertion [mean_clock_arrival clk ss]
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clkbuf_root_delay_(\d+)$} [$inst getName] -> index]} {
        lappend delays [list $index [$inst getName]]
      }
    }
    set delays [lmap item [lsort -integer -decreasing -index 0 $delays] {lindex $item 1}]
    set count 0
    if {$insertion > $target + 10.0} {
      set count [expr {min([llength $delays], round(($insertion - $target) / 18.0))}]
    }
    set stream [open $out_dir/reports/eco_clock_trim.txt w]
    foreach name [lrange $delays 0 [expr {$count - 1}]] {
      puts $stream $name
    }
    close $stream
    puts [format "FIGURE eco_clock_insertion_ss_ps %.1f against %.1f, %d of %d root delay buffers taken off" \
      $insertion $target $count [llength $delays]]
    exit
  }
  foreach name [clock_trim $out_dir] {
    trim_clock_root [ord::get_db_block] $name
  }
}

if {$eco_round == 1 && $level eq "pbm"} {
  source [file dirname [info script]]/clock_procs.tcl
  if {$::env(ECO_VT_STEP) eq "clock"} {
    set roots [clock_roots]
    set arrivals [lmap root $roots {root_arrival $root}]
    set target [tcl::mathfunc::max {*}$arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set stream [open $out_dir/reports/eco_clock_pads.txt w]
    set pads 0
    foreach root $roots arrival $arrivals {
      lassign $root x y iterm name
      set short [expr {$target - $arrival}]
      set count 0
      if {$short > 10.0} {
        # a BUFx2 in a chain adds about 19 ps at SS
        set count [expr {max(1, round($short / 19.0))}]
        puts $stream [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
        incr pads $count
      }
      puts [format "root %s: %.1f ps, %d pads" $name $arrival $count]
    }
    close $stream
    puts [format "FIGURE eco_clock_roots_ss_ps %.1f to %.1f" $low $target]
    puts "FIGURE eco_clock_pads $pads"
    exit
  }
  foreach {inst mterm count} [clock_pads $out_dir] {
    pad_clock_root [ord::get_db_block] $inst $mterm $count
  }
}

# The margins cover what the ECO stage's route and the final stage's fill
# may still change, and the gap between this timer and sign-off's: T10's
# setup miss (-2.1 ps at sign-off) read more than 5 ps here, so the setup
# pass looks 15 ps deep.
set hold_margin 15.0
set setup_margin 15.0

# A cell slowed for hold must keep this much setup slack.
set setup_guard 30.0
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

# Swap only between the three flavours of one cell, which share footprint and
# pins, so that no wire moves.
proc flavour {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# the data path's cells from the endpoint back to its launch, neither included
proc path_cells {path_end} {
  set cells {}
  set names {}
  set endpoint ""
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      break
    }
    set name [get_full_name $inst]
    if {$endpoint eq ""} {
      set endpoint $name
      continue
    }
    if {$name eq $endpoint || $name in $names} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile|pbm_)} [get_property $inst ref_name]]} {
      break
    }
    lappend names $name
    lappend cells $inst
  }
  return $cells
}

proc pin_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Apply the swaps of the analysis session by the timer.
proc apply_swaps {out_dir} {
  set stream [open $out_dir/reports/eco_vt_swaps.txt]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3} {
      lassign $line name from to
      replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] $to
    }
  }
  close $stream
}

# Check the swaps in a session of their own. A timer that swapped cells
# between its queries read the tally's setup at -1130.7 ps and 1.6 ns of
# slew at the macros' pins, where a fresh session with the same swaps read
# +5.2 ps, so every reading below is made before the next swap, and the
# changes that follow the slew list are timed in the hold session.
if {$::env(ECO_VT_STEP) eq "check"} {
apply_swaps $out_dir
puts [format "FIGURE eco_vt_setup_wns_ps %.1f" [expr {[sta::worst_slack_scene $ss max] * 1e12}]]
puts [format "FIGURE eco_vt_hold_wns_ps %.1f" [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

# List the pins within 10 ps of their slew limit at SS, the limit that the
# sign-off command reads from Liberty, and choose their drivers' new masters
# by the database (slew_changes).
set_max_transition 310 [current_design]
report_check_types -max_slew -violators -scenes $ss > $out_dir/reports/eco_vt_slew.rpt
set stream [open $out_dir/reports/eco_slew_changes.txt w]
foreach {name from to kind} [slew_changes [ord::get_db] [ord::get_db_block] $out_dir/reports/eco_vt_slew.rpt] {
  puts $stream [list $name $from $to $kind]
}
close $stream
  exit
}

# Time hold with the swaps and the slew drivers' changes both made. The
# tally's run T11 bought its delay buffers on a reading before the slew
# changes, and missed sign-off's hold by 1.1 ps on an input path that this
# session had read more than 15 ps clear.
if {$::env(ECO_VT_STEP) eq "hold"} {
if {$eco_round == 1} {
apply_swaps $out_dir
set stream [open $out_dir/reports/eco_slew_changes.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 4} {
    lassign $line name from to kind
    replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] $to
  }
}
close $stream
}
puts [format "FIGURE ${eco_tag}_vt_slew_setup_wns_ps %.1f" [expr {[sta::worst_slack_scene $ss max] * 1e12}]]
puts [format "FIGURE ${eco_tag}_vt_slew_hold_wns_ps %.1f" [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

# Endpoints still short of hold get delay buffers in the ECO stage, where
# setup has room for them: about 10 ps each at FF and 30 ps at SS. The
# macros' pins are brought to 25 ps, since sign-off read T9's wmask_in pins
# about 11 ps worse than this session and T10's, after buffers to 15 ps here,
# still 0.6 ps short; the registers' pins under 2 ps to 5 ps, the 2 ps for
# the stage's own route and the gap to sign-off's timer.
# The second round reads the routed first round, so its macros' pins under
# 15 ps go to 15 ps. With a floor of 5 ps, T13's round buffered 16 of macro
# 5's write-mask pins and sign-off then read eight others on the same drivers
# up to 3.9 ps short, since buffers ahead of some of a driver's loads speed
# it up for the rest.
set macro_hold_target [expr {$eco_round == 1 ? 25.0 : 15.0}]
set macro_hold_floor $macro_hold_target
set register_hold_floor 2.0
set register_hold_target 5.0
set short {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -scenes $ff -slack_max $macro_hold_target] {
  lappend short [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}
set hold_pins {}
foreach {name slack} $short {
  # escape the instance's brackets, not the bus bit's
  set slash [string last / $name]
  if {$slash < 0} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]]
  set macro [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
  set target [expr {$macro ? $macro_hold_target : $register_hold_target}]
  if {$slack >= ($macro ? $macro_hold_floor : $register_hold_floor)} {
    continue
  }
  set count [expr {int(ceil(($target - $slack) / 10.0))}]
  if {$count > 4 || [get_property $pin slack_max] < 30.0 * $count + 20.0} {
    puts [format "%s: %.1f ps of hold, no room for buffers" $name $slack]
    continue
  }
  lappend hold_pins $name $count
}
set stream [open $out_dir/reports/${eco_tag}_hold_pins.txt w]
foreach {pin count} $hold_pins {
  puts $stream "$pin $count"
}
close $stream
puts "FIGURE ${eco_tag}_hold_pins [expr {[llength $hold_pins] / 2}]"

# Useful skew for the setup misses that the routed first round left: delay
# buffers at the endpoint register's clock pin (An Efficient Timing Closure
# Methodology in ASIC ECO Step, section 3.2.1), where the register's own
# launches keep setup slack for its later clock and its data pins keep hold
# slack for it. P9's top read the walker's credit counters up to 17.8 ps
# short of setup after the first round's swaps, on paths launched under a
# tap north of the partitions and captured under one south of them, which no
# swap of a flavour mends. A BUFx2 adds at least 16 ps at SS, at most 10 ps
# at FF and about 20 ps to a launch at SS. The first round leaves setup to
# its swaps, so this runs in the second round only.
set usc {}
if {$eco_round > 1} {
  set usc_target 10.0
  # read every path before the first query of a pin's slack, which
  # invalidates them
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -scenes $ss -slack_max 0.0] {
    lappend misses [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  foreach {name slack} $misses {
    set slash [string last / $name]
    if {$slash < 0} {
      puts [format "%s: %.1f ps of setup, a port, no useful skew" $name $slack]
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      puts [format "%s: %.1f ps of setup, not a register's pin, no useful skew" $name $slack]
      continue
    }
    set count [expr {int(ceil(($usc_target - $slack) / 16.0))}]
    set launch 1e9
    set hold 1e9
    foreach other [get_pins -of_objects $cell] {
      set direction [get_property $other direction]
      if {$direction eq "output"} {
        set value [get_property $other slack_max]
        if {$value ne "" && $value ne "INF"} {
          set launch [expr {min($launch, $value)}]
        }
      } elseif {$direction eq "input" && [get_property $other lib_pin_name] ne "CLK"} {
        set value [get_property $other slack_min]
        if {$value ne "" && $value ne "INF"} {
          set hold [expr {min($hold, $value)}]
        }
      }
    }
    if {$count > 3 || $launch < 20.0 * $count + 10.0 || $hold < 10.0 * $count + 5.0} {
      puts [format "%s: %.1f ps of setup, launches %.1f ps, hold %.1f ps: no room for %d clock buffers" \
        $name $slack $launch $hold $count]
      continue
    }
    puts [format "%s: %.1f ps of setup, launches %.1f ps, hold %.1f ps: %d clock buffers" $name $slack $launch $hold $count]
    if {![dict exists $usc $cell_name] || [dict get $usc $cell_name] < $count} {
      dict set usc $cell_name $count
    }
  }
}
set stream [open $out_dir/reports/${eco_tag}_usc.txt w]
dict for {cell_name count} $usc {
  puts $stream [list $cell_name $count]
}
close $stream
puts "FIGURE ${eco_tag}_usc_registers [dict size $usc]"
  exit
}

# The third round (the top only): the last setup misses, slew and clock pins
# over the slew limit that the second round's database still has.
# - A faster flavour of the capture register lowers its setup time, and of
#   the launch register its clock-to-output (An Efficient Timing Closure
#   Methodology in ASIC ECO Step, section 3.2.2, and section 3.3.2 on
#   changing to a fast flip-flop). The flavour keeps footprint and pins, so
#   no wire moves. A swap stays only where it raises the endpoint's slack and
#   every pin of the register keeps 10 ps of hold at FF and its setup slack.
#   P9's setup miss, the credit counter's path that crosses the partitions'
#   row twice, read -1.8 ps here and at sign-off.
# - A register's clock pin on a net that also drives clock buffers sees that
#   net's far-end slew: P9's tree hung u_mgmt.u_in_slice.spare_data[31] on the
#   ring clock's branch net, 70 um from its BUFx12, at 80.5 ps at TT against
#   60 ps (83.8 ps at SS here; every other clock pin reads at most 41.5 ps).
#   Such a pin moves to the output of the nearest buffer on the same net, a
#   leaf like its neighbours', and its data pins get delay buffers where they
#   would keep less than 10 ps of hold once the clock comes later. Both nets
#   are routed again.
if {$::env(ECO_VT_STEP) eq "registers"} {
  set clock_slew_target 50.0
  set register_hold_floor 10.0
  set sink_hold_floor 10.0
  set hold_pins {}
  proc register_pins_slack {cell property direction} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne $direction || [get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set value [get_property $pin $property]
      if {$value ne "" && $value ne "INF"} {
        set worst [expr {min($worst, $value)}]
      }
    }
    return $worst
  }
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -scenes $ss -slack_max 0.0] {
    set end_cell [get_full_name [get_cells -of_objects [$path_end pin]]]
    set launch ""
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        break
      }
      if {[get_full_name $inst] ne $end_cell && [regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        set launch [get_full_name $inst]
        break
      }
    }
    lappend misses [get_full_name [$path_end pin]] $launch [expr {[$path_end slack] * 1e12}]
  }
  puts "[expr {[llength $misses] / 3}] setup misses at SS"
  set swaps {}
  foreach {end_name start_name slack} $misses {
    set slash [string last / $end_name]
    if {$slash < 0} {
      puts [format "%s: %.1f ps of setup, a port" $end_name $slack]
      continue
    }
    set end_cell [string range $end_name 0 [expr {$slash - 1}]]
    set endpoint [get_pins [string map {[ \\[ ] \\]} $end_cell]/[string range $end_name [expr {$slash + 1}] end]]
    set cells {}
    foreach name [list $end_cell $start_name] {
      if {$name ne ""} {
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
          lappend cells $cell
        }
      }
    }
    foreach cell $cells {
      set before [get_property $endpoint slack_max]
      if {$before >= 0.0} {
        break
      }
      set master [get_property $cell ref_name]
      set twin [flavour $master -1]
      if {$twin eq ""} {
        continue
      }
      replace_cell $cell $twin
      set after [get_property $endpoint slack_max]
      set hold [expr {min([register_pins_slack $cell slack_min input], [register_pins_slack $cell slack_min output])}]
      set setup [register_pins_slack $cell slack_max output]
      if {$after <= $before || $hold < $register_hold_floor || $setup < min(0.0, $after)} {
        replace_cell $cell $master
        puts [format "%s: %s kept (slack %.1f to %.1f ps, hold %.1f ps)" [get_full_name $cell] $master $before $after $hold]
        continue
      }
      lappend swaps [get_full_name $cell] $master $twin
      puts [format "%s: %s to %s, %s from %.1f to %.1f ps, hold %.1f ps" \
        [get_full_name $cell] $master $twin $end_name $before $after $hold]
    }
  }
  set stream [open $out_dir/reports/${eco_tag}_register_swaps.txt w]
  foreach {cell from to} $swaps {
    puts $stream [list $cell $from $to]
  }
  close $stream
  puts "FIGURE ${eco_tag}_register_swaps [expr {[llength $swaps] / 3}]"
  puts [format "FIGURE ${eco_tag}_setup_wns_ps %.1f" [expr {[sta::worst_slack_scene $ss max] * 1e12}]]
  puts [format "FIGURE ${eco_tag}_hold_wns_ps %.1f" [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

  # stronger cells on the paths still short, and the slew drivers
  source [file dirname [info script]]/eco_sizing.tcl
  set block [ord::get_db_block]
  set moves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF|fakeregfile)} [get_property $cell ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_target} {
      continue
    }
    set iterm [find_iterm $block [get_full_name $pin]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set distance 1e18
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$other isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }

      # skip a buffer whose output drives nothing
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $inst
      }
    }
    if {$nearest eq ""} {
      puts [format "%s: %.1f ps of clock slew, no clock buffer on its net" [get_full_name $pin] $slew]
      continue
    }

    # Shift the register's data pins by the clock's move. A branch pin sees
    # the clock well before the leaves: P10's move took the ring register
    # from 174.5 ps to the leaves' 213 ps at SS, and sign-off then read
    # -8.0 ps of hold at FF on its input from mgmt_in_data[31], where this
    # session had read 29.8 ps before the move. The leaf's arrival is taken
    # at its buffer's output, plus 5 ps of wire.
    set leaf_pin [get_pins [string map {[ \\[ ] \\]} [$nearest getName]]/Y]
    set shift [expr {[get_property $leaf_pin arrival_max_rise] + 5.0 - [get_property $pin arrival_max_rise]}]
    set pins {}
    set room 1
    foreach data [get_pins -of_objects $cell] {
      if {[get_property $data direction] ne "input" || [get_property $data lib_pin_name] eq "CLK"} {
        continue
      }
      set hold [get_property $data slack_min]
      if {$hold eq "" || $hold eq "INF" || $hold - $shift >= $sink_hold_floor} {
        continue
      }
      set count [expr {int(ceil(($sink_hold_floor + $shift - $hold) / 10.0))}]
      if {$count > 4 || [get_property $data slack_max] < 30.0 * $count + 20.0} {
        set room 0
      }
      lappend pins [get_full_name $data] $count
      puts [format "  %s: hold %.1f ps, %.1f ps after the clock's move: %d delay buffers" \
        [get_full_name $data] $hold [expr {$hold - $shift}] $count]
    }
    if {!$room} {
      puts [format "%s: %.1f ps of clock slew, no room for the hold buffers of a %.1f ps later clock" \
        [get_full_name $pin] $slew $shift]
      continue
    }
    set leaf [[$nearest findITerm Y] getNet]
    lappend moves [get_full_name $pin] [$net getName] [$leaf getName]
    lappend hold_pins {*}$pins
    puts [format "%s: %.1f ps of clock slew on %s: to %s, %.1f um away, %.1f ps later" \
      [get_full_name $pin] $slew [$net getName] [$leaf getName] [expr {$distance / 1000.0}] $shift]
  }
  set stream [open $out_dir/reports/${eco_tag}_clock_sinks.txt w]
  foreach {pin from to} $moves {
    puts $stream [list $pin $from $to]
  }
  close $stream
  set stream [open $out_dir/reports/${eco_tag}_hold_pins.txt w]
  foreach {pin count} $hold_pins {
    puts $stream "$pin $count"
  }
  close $stream
  puts "FIGURE ${eco_tag}_clock_sinks_moved [expr {[llength $moves] / 3}]"
  puts "FIGURE ${eco_tag}_hold_pins [expr {[llength $hold_pins] / 2}]"
  exit
}

# Slow down cells on hold misses where setup has room, then speed up cells on
# setup misses where hold has room, nearest the endpoint first.
set swaps {}
foreach {side step scene margin guard} [list min 1 $ff $hold_margin $setup_guard max -1 $ss $setup_margin 20.0] {
  set other [expr {$side eq "min" ? "max" : "min"}]
  # Read every path before the first swap, which invalidates them.
  set work {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -scenes $scene -slack_max $margin] {
    lappend work [$path_end pin] [path_cells $path_end]
  }
  puts "[expr {[llength $work] / 2}] endpoints within $margin ps of a $side miss"
  set property [expr {$side eq "min" ? "slack_min" : "slack_max"}]
  foreach {endpoint cells} $work {
    foreach cell $cells {
      if {[get_property $endpoint $property] >= $margin} {
        break
      }
      set master [get_property $cell ref_name]
      set twin [flavour $master $step]
      if {$twin eq "" || [pin_slack $cell $other] < $guard} {
        continue
      }
      replace_cell $cell $twin
      lappend swaps [get_full_name $cell] $master $twin
    }
    puts [format "%s: %.1f ps after swaps" [get_full_name $endpoint] [get_property $endpoint $property]]
  }
}


set stream [open $out_dir/reports/eco_vt_swaps.txt w]
foreach {cell from to} $swaps {
  puts $stream "$cell $from $to"
}
close $stream
puts "FIGURE eco_vt_swaps [expr {[llength $swaps] / 3}]"
