# Repairs on the routed database
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Swap threshold voltages on the paths that still miss setup or hold, or
# come within a few picoseconds, on the routed wires: slower flavours where
# hold is short, faster where setup is. The swaps are found in a session of
# their own, since extraction drops the router's patches from the database.
# A flavour of the same cell keeps its footprint and pins, so no wire moves
# (An Efficient Timing Closure Methodology in ASIC ECO Step, sections 3.3.2
# and 4.2, on changing data-path delay in the ECO step).
exec openroad -exit -no_init -no_splash -threads $::env(STAGE_THREADS) \
  -log $out_dir/logs/eco_vt.log [file dirname [info script]]/eco_vt.tcl > /dev/null
set swapped 0
set stream [open $out_dir/reports/eco_vt_swaps.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_vt: $name is not a $from in the routed database"
  }
  $inst swapMaster [$db findMaster $to]
  incr swapped
}
close $stream
puts "FIGURE eco_vt_swapped $swapped"

# Buffer any port that still meets logic directly. The placement stage has
# buffered every port and the scan stage every chain end, so this finds none
# unless a later repair joined logic to a port again.
source [file dirname [info script]]/repair_procs.tcl
set buffered [buffer_port_nets OUTPUT eco_port_buffer]
incr buffered [buffer_port_nets INPUT eco_in_buffer]
puts "FIGURE eco_port_buffers $buffered"

# Route again the nets that sign-off's routing check reported, from the
# level's list, since the router treated M1 as fixed and left a pin's M1
# below the minimum area there.
set list [file join [file dirname [info script]] .. .. eco $level.nets]
set rerouted 0
if {[file exists $list]} {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    set name [string trim [regsub {#.*} $line {}]]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco/$level.nets names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  close $stream
}
puts "FIGURE eco_rerouted_nets $rerouted"

# Legalize the new buffers alone: every other cell is locked around the
# placer, so that no routed cell moves.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_*_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route \
  -output_drc $out_dir/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# count what is left; a clean route writes no violation
set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set stream [open $out_dir/reports/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "FIGURE eco_drc_violations $violations"

write_db $out_dir/5_eco.odb
