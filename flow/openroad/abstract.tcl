# Partition abstract and timing view, one corner a session
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Make the input drivers ideal: the model would count the driver into every arc,
# and the top adds its own.
set_drive 0 [all_inputs]

# write the views
set corner [lindex $corners 0]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# The partition has no clock tree before the tree stage, and the model counts
# the unbuffered clock net's wire delay (over 2 ns) as insertion delay. Zero the
# clock-tree arcs until a built tree gives the real figure.
set view $out_dir/${level}_$corner.lib
set file [open $view]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
set zeroed [regsub -all $pattern $text {\10\20} text]
if {$zeroed == 0} {
  error "no clock-tree arc found in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "zeroed $zeroed clock-tree arcs in $view"
