# Scan flop swap and unstitched chains
source [file dirname [info script]]/settings.tcl
read_db $out_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each DFFHQN for the SDFH of the same drive and Vt. Both capture QN = !D
# with SE low, so the function needs no inverter; in shift QN = !SI, so chain
# data inverts at every stage.
set scan_flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }

  # leave a synchronizer's first stage off the chains
  if {[regexp {(pbm_sync|pbm_reset_sync|_sync)[^/]*[./]stage1} [$inst getName]]} {
    lappend kept $inst
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }

  # swapMaster refuses masters with more pins, so rebuild the instance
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
  lappend scan_flops $inst
}
puts "swapped [llength $scan_flops] flops, kept [llength $kept] synchronizer stages"

# tie every scan enable to the port
set enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable
}

# split the flops into equal chains, in name order for now; placement restitches them
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set scan_flops [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $scan_flops]
set length [expr {int(ceil([llength $scan_flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $scan_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # move the scan output off the tie net that synthesis gave it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  set last [lindex $members end]
  puts "chain $chain: [llength $members] flops, ends at [$last getName]"

  # drop the tie cell when nothing else uses it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
global_connect

write_db $out_dir/2_scan.odb
