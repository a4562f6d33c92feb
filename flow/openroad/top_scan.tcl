# Top scan flop swap and chains by clock domain
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_procs.tcl
read_db $out_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# swap every flop and sort it by clock; a synchronizer's first stage stays off the chains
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
  set inst [swap_scan_flop $db $block $inst $drive $vt]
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
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}
set core [lsort -command $by_name $domain(clk)]
set length [expr {int(ceil([llength $core] / 4.0))}]
for {set index 0} {$index < 4} {incr index} {
  stitch_chain $block [expr {20 + $index}] [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}
stitch_chain $block 24 [lsort -command $by_name $domain(mgmt_clk)]
global_connect

write_db $out_dir/2_scan.odb
