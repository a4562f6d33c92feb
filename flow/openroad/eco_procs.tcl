# Database procedures that the ECO stage and its timing sessions share

# The stage's round (ECO_ROUND): the first reads the routed database and
# repairs it; the second reads the first's database and buffers the hold
# misses that the first round's own route left; the third (the top only)
# reads the second's and mends its last setup misses and clock slew by
# register flavours, stronger cells on the missing paths and clock sinks. Each round's reports, sessions' logs and
# new cells carry the round's tag.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_tag [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
set eco_input [expr {$eco_round == 1 ? "5_route" : $eco_round == 2 ? "5_eco" : "5_eco[expr {$eco_round - 1}]"}]
set eco_output [expr {$eco_round == 1 ? "5_eco" : "5_eco$eco_round"}]

proc find_iterm {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc net_drivers {net} {
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  return $drivers
}

# The drive of a master from its name: x2 is 2, x1p5 is 1.5, xp33 is 0.33.
proc master_drive {name} {
  if {![regexp {^(.+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $name -> stem whole part f vt]} {
    return {}
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part")}]
  return [list $stem $vt $drive]
}
proc mterm_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
# the smallest master of the same family and flavour with at least twice the
# drive, or the strongest there is, outside the flow's don't-use list
proc stronger_master {db master} {
  global dont_use
  lassign [master_drive [$master getName]] stem vt drive
  if {$stem eq ""} {
    return NULL
  }
  set pins [mterm_names $master]
  set best NULL
  set best_drive 0
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      lassign [master_drive [$other getName]] other_stem other_vt other_drive
      if {$other_stem ne $stem || $other_vt ne $vt || $other_drive <= $drive
          || [mterm_names $other] ne $pins} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      set enough [expr {$other_drive >= 2 * $drive}]
      set best_enough [expr {$best ne "NULL" && $best_drive >= 2 * $drive}]
      if {$best eq "NULL" || ($enough && (!$best_enough || $other_drive < $best_drive))
          || (!$enough && !$best_enough && $other_drive > $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Speed up the driver of each pin near or over its slew limit, from the
# timer's list of pins within 10 ps of the cell library's 320 ps. A driver
# within the limit takes the next faster flavour, which keeps its footprint;
# one whose pin is over the limit takes a stronger cell of its family, which
# the ECO stage legalizes beside its place and whose nets it routes again (An
# Efficient Timing Closure Methodology in ASIC ECO Step, section 4.2, on gate
# sizing in the ECO step). The macros' pins have no limit in their Liberty
# views; a port's or a partition's pin belongs to the cell that drives its
# net. The drivers are found in the database, since the timer crashed (an
# assertion in its edge table) when its queries followed the nets from such a
# pin to its driver. Returns a list of instance name, master, new master and
# kind (stronger or faster); drivers with no change to take are reported.
proc slew_changes {db block report} {
  set faster {}
  set stronger {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      continue
    }
    if {[string first / $name] < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: slew port $name is not in the routed database"
      }
      set drivers [net_drivers [$bterm getNet]]
    } else {
      set iterm [find_iterm $block $name]
      if {$iterm eq "NULL"} {
        error "eco: slew pin $name is not in the routed database"
      }
      if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drivers [list [$iterm getInst]]
      } else {
        set drivers [net_drivers [$iterm getNet]]
      }
    }
    foreach inst $drivers {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$slack < -10.0} {
        lappend stronger [$inst getName]
      } else {
        lappend faster [$inst getName]
      }
    }
  }
  close $stream
  set changes {}
  set done {}
  foreach name [lsort -unique $stronger] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set twin [stronger_master $db $master]
    if {$twin eq "NULL"} {
      puts "eco: no stronger master for $name ([$master getName]), kept"
      continue
    }
    lappend changes $name [$master getName] [$twin getName] stronger
    dict set done $name 1
  }
  foreach name [lsort -unique $faster] {
    if {[dict exists $done $name]} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
      lappend changes $name $master $stem[dict get {R L L SL} $vt] faster
    }
  }
  return $changes
}

# Apply the resizes that a timing session listed (instance, master, new
# master, kind on each line): a faster flavour keeps its footprint and its
# wires; a stronger cell has the wires of its nets taken up, for the ECO stage
# to legalize it beside its place and route those nets again. Returns the
# number of flavour swaps, the number of stronger cells and their names.
proc apply_resizes {db block path what} {
  set swaps 0
  set stronger {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line name from to kind
    set inst [find_inst $block $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco: $what $name is not a $from in the database"
    }
    $inst swapMaster [$db findMaster $to]
    if {$kind ne "stronger"} {
      incr swaps
      continue
    }
    puts "resizing $name from $from to $to"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend stronger [$inst getName]
  }
  close $stream
  return [list $swaps [llength $stronger] $stronger]
}

# The top's clock pads that the ECO stage's clock session chose: instance,
# pin and number of delay buffers for each root (eco_vt.tcl). Partitions have
# no such list.
proc clock_pads {out_dir} {
  set pads {}
  set path $out_dir/reports/eco_clock_pads.txt
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3} {
      lappend pads {*}$line
    }
  }
  close $stream
  return $pads
}

# Put count delay buffers (BUFx2, the padding cell of the tree stages) ahead
# of a clock root's pin, at the pin, for the legalizer to place. Returns the
# new instances. Their names keep none of the root's escapes or dollar signs: P9's pads of
# the clock gates in u_mgmt kept a backslash before each bracket's
# replacement, and the extraction's SPEF then stopped the second round's
# timing session (STA-1670).
proc pad_clock_root {block inst_name mterm count {prefix eco_clock_pad}} {
  set inst [find_inst $block $inst_name]
  if {$inst eq "NULL"} {
    error "eco: clock root $inst_name is not in the database"
  }
  set iterm [$inst findITerm $mterm]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$iterm getAvgXY] found x y
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name ${prefix}_[string map {\\ {} / _ [ _ ] _ $ _} $inst_name]_$index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  return $added
}

# The partition's root delay buffers that the clock session chose to take
# off (eco_vt.tcl), nearest the clock port first. The top has no such list.
proc clock_trim {out_dir} {
  set path $out_dir/reports/eco_clock_trim.txt
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set names [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  return $names
}

# Take a buffer out of the clock chain: its loads join its input net.
# Returns the input net, whose route the ECO stage takes up.
proc trim_clock_root {block name} {
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    error "eco: root delay buffer $name is not in the database"
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  if {[llength [$out getBTerms]] > 0} {
    error "eco: root delay buffer $name drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $in
}
