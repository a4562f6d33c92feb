# Scan flop swap and unstitched chains
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_procs.tcl
read_db $out_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# swap every flop but a synchronizer's first stage, which stays off the chains
set scan_flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp {(pbm_sync|pbm_reset_sync|_sync)[^/]*[./]stage1} [$inst getName]]} {
    lappend kept $inst
    continue
  }
  lappend scan_flops [swap_scan_flop $db $block $inst $drive $vt]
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
  stitch_chain $block $chain [lrange $scan_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
global_connect

write_db $out_dir/2_scan.odb
