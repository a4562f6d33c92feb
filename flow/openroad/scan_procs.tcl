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
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  puts "chain $chain: [llength $members] flops, ends at [[lindex $members end] getName]"
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}
