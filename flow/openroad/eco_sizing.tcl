# The top's third ECO round: stronger cells on the setup misses that the
# register flavours leave, the drivers of pins over the slew limit, and
# buffers at the partition pins that drive such pins.
# Sourced by the registers step of eco_vt.tcl, in its timing session on the
# second round's routed and extracted database, after the register swaps;
# writes the lists that eco.tcl applies (reports/eco3_resizes.txt and
# reports/eco3_pin_buffers.txt).
#
# Stronger cells on the paths that the register flavours leave short
# (An Efficient Timing Closure Methodology in ASIC ECO Step, section
# 3.3.2, 1) (1), on raising the size of the previous and the current cell
# so that the next sees a faster input transition). P13's credit counter
# path crossed the partitions' row twice on wires whose far pins read
# 324.6 ps of slew, and missed by 21.8 ps after its register swaps, where
# neither a flavour nor useful skew can help: launch and capture belong to
# one counter. For each endpoint under the target, the worst path to it
# is read again after each change, each of its cells is tried at the
# stronger master of its family (stronger_master in eco_procs.tcl), and
# the one that raises the endpoint most is kept, so long as the total
# negative slack at SS does not grow and every pin of the cell keeps
# 10 ps of hold at FF. A cell kept is legalized beside its place and its
# nets are routed again in the ECO stage; the target leaves room for that.
# Then the drivers of pins over 310 ps of slew at SS take a faster flavour
# or a stronger cell (slew_changes in eco_procs.tcl), under the same hold
# floor.
set db [ord::get_db]
set block [ord::get_db_block]
set size_target 8.0
set size_hold_floor 10.0
set resizes {}
set sized {}
set short {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -scenes $ss -slack_max $size_target] {
  lappend short [get_full_name [$path_end pin]]
}
puts "[llength $short] endpoints under $size_target ps of setup at SS before sizing"
proc cell_hold {cell} {
  return [expr {min([register_pins_slack $cell slack_min input], [register_pins_slack $cell slack_min output])}]
}
foreach end_name $short {
  set slash [string last / $end_name]
  if {$slash < 0} {
    set endpoint [get_ports $end_name]
  } else {
    set endpoint [get_pins [string map {[ \\[ ] \\]} [string range $end_name 0 [expr {$slash - 1}]]]/[string range $end_name [expr {$slash + 1}] end]]
  }
  for {set step 0} {$step < 8} {incr step} {
    set before [get_property $endpoint slack_max]
    if {$before >= $size_target} {
      break
    }
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes $ss] 0]
    set cells [path_cells $path_end]
    set tns [sta::total_negative_slack_scene_cmd $ss max]
    set best ""
    set best_slack $before
    foreach cell $cells {
      set name [get_full_name $cell]
      set inst [find_inst $block $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [get_property $cell ref_name]
      set twin [stronger_master $db [$db findMaster $master]]
      if {$twin eq "NULL"} {
        continue
      }
      set twin [$twin getName]
      replace_cell $cell $twin
      set after [get_property $endpoint slack_max]
      set hold [cell_hold $cell]
      set after_tns [sta::total_negative_slack_scene_cmd $ss max]
      replace_cell $cell $master
      if {$after > $best_slack + 0.5 && $hold >= $size_hold_floor && $after_tns >= $tns - 1e-13} {
        set best [list $cell $name $master $twin]
        set best_slack $after
      }
    }
    if {$best eq ""} {
      puts [format "%s: %.1f ps of setup, no stronger cell on its path helps" $end_name $before]
      break
    }
    lassign $best cell name master twin
    replace_cell $cell $twin
    if {[dict exists $sized $name]} {
      dict set sized $name [lreplace [dict get $sized $name] 1 1 $twin]
    } else {
      dict set sized $name [list $master $twin]
    }
    puts [format "%s: %s to %s, %s from %.1f to %.1f ps" $name $master $twin $end_name $before $best_slack]
  }
}
dict for {name change} $sized {
  lappend resizes $name {*}$change stronger
}
puts "FIGURE ${eco_tag}_cells_sized [dict size $sized]"
puts [format "FIGURE ${eco_tag}_sized_setup_wns_ps %.1f" [expr {[sta::worst_slack_scene $ss max] * 1e12}]]

set_max_transition 310 [current_design]
report_check_types -max_slew -violators -scenes $ss > $out_dir/reports/${eco_tag}_slew.rpt
set slew_kept 0
foreach {name from to kind} [slew_changes $db $block $out_dir/reports/${eco_tag}_slew.rpt] {
  if {[dict exists $sized $name]} {
    continue
  }
  # slew_changes gives the database's names, which escape their brackets
  set cell [get_cells $name]
  replace_cell $cell $to
  set hold [cell_hold $cell]
  if {$hold < $size_hold_floor} {
    replace_cell $cell $from
    puts [format "%s: slew driver kept as %s, %.1f ps of hold as %s" $name $from $hold $to]
    continue
  }
  lappend resizes $name $from $to $kind
  incr slew_kept
  puts [format "%s: slew driver %s to %s (%s)" $name $from $to $kind]
}
puts "FIGURE ${eco_tag}_slew_drivers $slew_kept"

# A pin over the limit whose net a scan register drives: repair keeps the
# scan flops out of its choices (the don't-use list in settings.tcl, so that
# it never builds logic from them), and slew_changes finds no stronger master
# for such a driver. T18's sign-off read 327.9 ps at _112801_/B1, on the QN
# net of g_macro[4].u_lane.w_word_other[58], an SDFHx1, where the first
# round's slew pass had listed it and kept the register. Such a register
# takes its faster flavour, which keeps its footprint and wires, or else the
# next scan flop of its family (same pins and function, a larger footprint,
# legalized beside its place with its nets routed again); the first that
# brings every listed pin of the net under the limit and keeps the hold
# floor is kept (An Efficient Timing Closure Methodology in ASIC ECO Step,
# section 3.3.2, 1) (1), on raising the size of the previous cell).
set register_slew {}
set stream [open $out_dir/reports/${eco_tag}_slew.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] || [string first / $name] < 0} {
    continue
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    error "eco: slew pin $name is not in the database"
  }
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach inst [net_drivers [$iterm getNet]] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict lappend register_slew [$inst getName] $name
    }
  }
}
close $stream
set scan_twins 0
dict for {name pins} $register_slew {
  if {[dict exists $sized $name]} {
    continue
  }
  # the database's name already escapes its brackets
  set cell [get_cells $name]
  set from [get_property $cell ref_name]
  set candidates {}
  set faster [flavour $from -1]
  if {$faster ne ""} {
    lappend candidates $faster faster
  }
  set kept_dont_use $dont_use
  set dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
  set twin [stronger_master $db [$db findMaster $from]]
  set dont_use $kept_dont_use
  if {$twin ne "NULL"} {
    lappend candidates [$twin getName] stronger
  }
  set chosen ""
  foreach {to kind} $candidates {
    replace_cell $cell $to
    set worst 0.0
    foreach pin $pins {
      set slew [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    set hold [cell_hold $cell]
    puts [format "%s: scan register %s as %s, worst listed pin %.1f ps, hold %.1f ps" $name $from $to $worst $hold]
    if {$worst < 310.0 && $hold >= $size_hold_floor} {
      set chosen [list $to $kind]
      break
    }
    replace_cell $cell $from
  }
  if {$chosen eq ""} {
    puts "$name: scan register kept as $from"
    continue
  }
  lappend resizes $name $from {*}$chosen
  incr scan_twins
}
puts "FIGURE ${eco_tag}_slew_registers $scan_twins"

# A net over the limit that a partition's output pin drives has no driver of
# the top's to size: P16's sign-off read 355.8 ps at _26344_/B, 72 um from
# u_bank1/free_index[9], where this session had listed the pin and skipped
# it. Such a pin gets a buffer beside it that drives the net's loads (An
# Efficient Timing Closure Methodology in ASIC ECO Step, section 3.3.2, 1)
# (2), on a buffer at the previous cell's output when the wire is long).
set pin_buffers {}
set stream [open $out_dir/reports/${eco_tag}_slew.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] || [string first / $name] < 0} {
    continue
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    error "eco: slew pin $name is not in the database"
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
      dict set pin_buffers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 1
    }
  }
}
close $stream
set stream [open $out_dir/reports/${eco_tag}_pin_buffers.txt w]
foreach name [dict keys $pin_buffers] {
  puts $stream $name
  puts "$name: a partition's pin on a net over the slew limit, buffered at the pin"
}
close $stream
puts "FIGURE ${eco_tag}_pin_buffers [dict size $pin_buffers]"
set stream [open $out_dir/reports/${eco_tag}_resizes.txt w]
foreach {name from to kind} $resizes {
  puts $stream [list $name $from $to $kind]
}
close $stream
puts [format "FIGURE ${eco_tag}_resized_setup_wns_ps %.1f" [expr {[sta::worst_slack_scene $ss max] * 1e12}]]
puts [format "FIGURE ${eco_tag}_resized_hold_wns_ps %.1f" [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
