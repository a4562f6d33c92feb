# Fill, the final views and extraction
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  set max_routing_layer M7
}
read_db $out_dir/5_route.odb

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
