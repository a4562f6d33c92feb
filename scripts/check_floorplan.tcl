# Floorplan and scan check of a placed partition
source [file dirname [info script]]/../flow/openroad/settings.tcl
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/3_place.odb"}]
set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 0.56}]
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "checking $db_file"

proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "FAIL: $message"
  }
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# utilization with the spare reserve
set cell_area 0.0
set fixed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
# reserve room for spares only until the spare stage has placed them
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set reserve [expr {[llength [lsearch -all -glob [lmap inst $cells {$inst getName}] spare_*]] > 0 ? 0.0 : $spare_share}]
set utilization [expr {($cell_area * (1 + $reserve) + $fixed_area) / $core_area}]
puts [format "spare reserve %.1f%%" [expr {100 * $reserve}]]
puts [format "utilization %.1f%%, limit %.1f%%" [expr {100 * $utilization}] [expr {100 * $util_max}]]
if {$utilization > $util_max} {
  fail [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] [expr {100 * $util_max}]]
}

# Macros: eight, north R0 or MY flush with the top, south MX or R180 flush with
# the bottom. Flush allows less than one M4 pitch, by which the floorplan moves
# a band to put the pins on the tracks.
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMin] > $middle} {
    set allowed {R0 MY}
    set flush [expr {[$die yMax] - [$box yMax] < round(0.048 * $dbu)}]
  } else {
    set allowed {MX R180}
    set flush [expr {[$box yMin] - [$die yMin] < round(0.048 * $dbu)}]
  }
  if {$orient ni $allowed} {
    fail "[$inst getName] is $orient, expected one of $allowed"
  }
  if {!$flush} {
    fail "[$inst getName] is not flush with the partition edge"
  }

  # keep the pin column clear of other macros and of the die edge
  set pins_left [expr {$orient in {R0 MX}}]
  if {$pins_left} {
    set column [list [expr {[$box xMin] - round($pin_column * $dbu)}] [$box xMin]]
  } else {
    set column [list [$box xMax] [expr {[$box xMax] + round($pin_column * $dbu)}]]
  }
  lassign $column low high
  if {$low < [$die xMin] || $high > [$die xMax]} {
    fail "[$inst getName] has no [format %.0f $pin_column] um pin column inside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $high && [$other_box xMax] > $low
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "[$other getName] lies in the pin column of [$inst getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowded 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo
        && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr crowded
      fail "[$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}
puts "checked keep-outs of [llength $cells] cells, $crowded inside"

# pin sides
if {$level eq "pbm_bank"} {
  set sides {north {lnk_* free_* cfg_*} south {tx* rcl_* res_*} east {scan_*}}
} else {
  set sides {north {adm_* verdict_* free_cells* link_* cfg_*} south {txq* drop_* freed_* pending_full} east {scan_*}}
}
dict set sides north [concat [dict get $sides north] clk rst_n]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set top_layer_number [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the floorplan"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer_number} {
        fail "port $name is on [$layer getName], above $max_routing_layer"
      }
      set found [dict get {north 0 south 0 east 0} $side]
      switch $side {
        north {set found [expr {[$box yMax] == [$die yMax]}]}
        south {set found [expr {[$box yMin] == [$die yMin]}]}
        east {set found [expr {[$box xMax] == [$die xMax]}]}
      }
      if {!$found} {
        fail "port $name is not on the $side edge"
      }
      if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 5 * $dbu} {
        fail "port $name is not at the north centre"
      }
    }
  }
}
puts "checked [llength [$block getBTerms]] ports"

# routing layers of the flow and of the power grid
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M6"} {
  fail "signal routing is $min_routing_layer to $max_routing_layer, expected M2 to M6"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} {
        fail "supply [$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# chains: from each scan input through SI and QN to its scan output
set enable [[$block findBTerm scan_en] getNet]

# follow a scan net through repair buffers to the next SI or to a port
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet] [expr {$depth + 1}]]
          if {$found ne {}} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set on_chain {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  while {$length < 100000} {
    lassign [scan_successor $net 0] kind target
    if {$kind ne "flop"} {
      set end $target
      break
    }
    dict set on_chain [$target getName] 1
    set last $target
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp {sync[^/]*[./]stage1} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "chain $chain: $length flops"
  incr chain
}
# the plan's chain count of each partition, at about 800 flops a chain
set expected_chains [dict get {pbm_bank 2 pbm_tally 12} $level]
if {$chain != $expected_chains} {
  fail "$chain chains, expected $expected_chains"
}

# every scan flop on a chain, its enable from the port through buffers
proc enable_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net eq "NULL" || [enable_source $se_net] ne "scan_en"} {
    fail "[$inst getName] has its SE off scan_en"
  }
}
puts "checked $flops scan flops"

if {$failures > 0} {
  puts "FAIL: $failures problems"
  exit 1
}
puts "PASS"
exit 0
