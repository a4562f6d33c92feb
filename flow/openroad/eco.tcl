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

# Buffer each output port that logic drives, or that shares its driver with
# logic. The scan stage joins each scan_out straight to the last flop of its
# chain, and sign-off asks for a buffer or an inverter between.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ($loads == 0 && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]])} {
    continue
  }
  # The driver's net gives up the port's name, or the netlist would join it
  # to the port again through the buffer.
  if {[$net getName] eq [$bterm getName]} {
    $net rename eco_port_source_$buffered
  }
  set buffer [odb::dbInst_create $block $port_buffer eco_port_buffer_$buffered]
  set out [odb::dbNet_create $block eco_port_net_$buffered]
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "buffered port [$bterm getName] behind [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  incr buffered
}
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
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_port_buffer_* [$inst getName]]} {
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
