# Detailed routing
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/5_grt.odb
read_guides $out_dir/5_grt.guide

# route on the level's own layers, with DRC reports as it converges
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $out_dir/reports/route_drc.rpt \
  -output_maze $out_dir/reports/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# Count what is left. A clean route writes no violation.
set violations 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
  set stream [open $out_dir/reports/route_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "FIGURE route_drc_violations $violations"

write_db $out_dir/5_route.odb
