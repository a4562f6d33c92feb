# Fill, the final views and extraction
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
# the ECO stage's last round (FINAL_INPUT, 5_eco2 from make)
read_db $out_dir/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_eco"}].odb

# Check the spare output stubs with the router's own checker. The ECO
# stage's router kept its spacing to each stub but not the corner spacing to
# a line end on the next track, and its checker reused its own view of the
# design, so the check runs here on the database as written. A stub that
# meets a marker moves to the point with the widest margin to the routed M2,
# or comes off if no point keeps a margin, so that the spare check names its
# pin. A marker at a tile edge of the checker is false and names no stub.
source [file dirname [info script]]/stub_procs.tcl
set block [ord::get_db_block]
# Check in strips 30 um wide: over the whole tally the checker took 40 GB.
set die [$block getDieArea]
set strip 30000
set report ""
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $strip} {
  drt::check_drc -output_file $out_dir/reports/stub_drc.rpt \
    -box [list $x [$die yMin] [expr {min($x + $strip, [$die xMax])}] [$die yMax]]
  set stream [open $out_dir/reports/stub_drc.rpt]
  append report [read $stream]
  close $stream
}
set marked {}
foreach marker [lrange [split [string map {"violation type:" "\x01"} $report] "\x01"] 1 end] {
  foreach name [regexp -all -inline {net:spare_[0-9]+_[A-Za-z0-9]+_Y\M} $marker] {
    lappend marked [string range $name 4 end]
  }
}
set marked [lsort -unique $marked]
collect_m2 $block
set moved 0
set dropped 0
foreach {iterm points} [bare_spare_outputs $block] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ni $marked} {
    continue
  }
  lassign [best_stub $net $points] x y before after room
  if {$room < 0} {
    puts "taking the stub of [$net getName] off, since no point keeps its spacing"
    odb::dbWire_destroy [$net getWire]
    incr dropped
    continue
  }
  puts "moving the stub of [$net getName] to $x $y"
  draw_stub $net $x $y $before $after
  lappend on_track($y) [expr {$x - $before}] [expr {$x + $after}] $net
  incr moved
}
puts "FIGURE final_stub_markers [llength $marked]"
puts "FIGURE final_stubs_moved $moved"
puts "FIGURE final_stubs_dropped $dropped"

# Fill every empty site with fillers of each Vt flavor, since the filler
# placer matches the implant of each gap (an LVT gap took no RVT filler,
# DPL-0050).
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and the DEF for the stream before extraction, which drops
# the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# extract for the partition views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
