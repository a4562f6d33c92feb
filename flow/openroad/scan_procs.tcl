# Scan flop swap and chain stitching, shared by the partitions and the top

# Swap a DFFHQN for the SDFH of the same drive and Vt. Both capture QN = !D
# with SE low, so the function needs no inverter; in shift QN = !SI, so chain
# data inverts at every stage. swapMaster refuses masters with more pins, so
# the instance is rebuilt.
proc swap_scan_flop {db block inst drive vt} {
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $inst
}

# Stitch flops from scan_in[chain] to scan_out[chain], and drop the tie cell
# that synthesis gave the output when nothing else uses it.
proc stitch_chain {block chain members} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_shift]
      [$inst findITerm QN] connect $previous
    }
  }
  # The chain ends on a buffer beside the port, not on the last flop, so that
  # the port has a buffer between it and the logic, as sign-off asks. A
  # restitch keeps the buffer and moves its input to the new last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst scan_out_buffer_$chain]
  set old ""
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    set out [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $out
    set old [$port getNet]
    $port disconnect
    $port connect $out
  }
  [$buffer findITerm A] connect $previous
  puts "chain $chain: [llength $members] flops, ends at [[lindex $members end] getName]"
  if {$old ne "" && $old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}

# follow a clock net back through clock gates to its clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Name each clock's chains: the partitions' own on clk, and at the top 20 to 23
# on clk and 24 on mgmt_clk, since 0 to 19 pass through the partitions.
proc scan_chains {level} {
  if {$level eq "pbm"} {
    return {clk {20 21 22 23} mgmt_clk {24}}
  }
  set block [ord::get_db_block]
  set chains {}
  while {[$block findBTerm "scan_in\[[llength $chains]\]"] ne "NULL"} {
    lappend chains [llength $chains]
  }
  return [list clk $chains]
}
