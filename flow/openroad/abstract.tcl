# Abstract and timing view of a level, one corner a session
source [file dirname [info script]]/settings.tcl
if {$level eq "pbm"} {
  source [file dirname [info script]]/top_libraries.tcl
} else {
  source [file dirname [info script]]/libraries.tcl
}
read_db $out_dir/final.odb

# Read the constraints without their driving cells. The timing model would
# count the clock port's driver into every arc, and the top adds its own.
proc read_sdc_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
set constraints [file dirname $::env(SDC_FUNC)]
set text [read_sdc_text $::env(SDC_FUNC)]
set common [read_sdc_text $constraints/common.sdc]
set text [string map [list {source $constraints/common.sdc} $common] $text]
set text [regsub -all -line {^set_driving_cell .*$} $text {}]
# The constraints' folder is set ahead of the text below, since the copy
# lives in the build folder: the top's own line would point its crossings
# file there.
set text [regsub -all -line {^set constraints \[file dirname \[info script\]\]$} $text {}]
set stream [open $out_dir/abstract.sdc w]
puts $stream "set constraints [file normalize $constraints]"
puts $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $out_dir/abstract.sdc
set_propagated_clock [all_clocks]

# routed parasitics
read_spef $out_dir/final.spef

# write the views
set corner [lindex $corners 0]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  # The registers' mean clock arrival behind the clock pin at SS, with the
  # derates, for the top's clock balancing (clock_procs.tcl)
  if {$level ne "pbm"} {
    set stream [open $out_dir/$level.clock w]
    puts $stream [format "insertion_ss_ps %.1f" [mean_clock_arrival clk ss]]
    close $stream
  }
}
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
