# Top scan flop swap and chains by clock domain
source [file dirname [info script]]/settings.tcl
read_db $out_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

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

# Swap each DFFHQN for the SDFH of the same drive and Vt, and sort the flops by
# clock. A synchronizer's first stage stays off the chains.
set domain(clk) {}
set domain(mgmt_clk) {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp {(pbm_sync|pbm_reset_sync|_sync)[^/]*[./]stage1} [$inst getName]]} {
    incr kept
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domain($clock)]} {
    error "[$inst getName] has no known clock ($clock)"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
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
  lappend domain($clock) $inst
}
puts "swapped [llength $domain(clk)] clk flops and [llength $domain(mgmt_clk)] mgmt_clk flops, kept $kept synchronizer stages"

# tie every scan enable to the port
set enable [[$block findBTerm scan_en] getNet]
foreach clock {clk mgmt_clk} {
  foreach inst $domain($clock) {
    [$inst findITerm SE] connect $enable
  }
}

# chains 20 to 23 shift on clk and chain 24 on mgmt_clk
proc stitch {block chain members} {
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

  # drop the tie cell when nothing else uses it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}
set core [lsort -command $by_name $domain(clk)]
set length [expr {int(ceil([llength $core] / 4.0))}]
for {set index 0} {$index < 4} {incr index} {
  stitch $block [expr {20 + $index}] [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}
stitch $block 24 [lsort -command $by_name $domain(mgmt_clk)]
global_connect

write_db $out_dir/2_scan.odb
