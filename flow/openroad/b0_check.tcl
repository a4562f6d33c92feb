# Router's rule check of one box of a database

# Check in strips 30 um wide, as the final stage does: over most of the tally
# the checker took more than 34 GB.
read_db $::env(CHECK_DB)
lassign $::env(CHECK_BOX) x0 y0 x1 y1
set strip 30000
set report [open $::env(CHECK_REPORT) w]
for {set x $x0} {$x < $x1} {incr x $strip} {
  set part $::env(CHECK_REPORT).strip
  file delete $part
  drt::check_drc -box [list $x $y0 [expr {min($x + $strip, $x1)}] $y1] -output_file $part
  if {[file exists $part]} {
    set stream [open $part]
    puts -nonewline $report [read $stream]
    close $stream
    file delete $part
  }
}
close $report
