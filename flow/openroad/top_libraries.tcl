# Kit Liberty and the partitions' timing views, for each corner loaded
source [file dirname [info script]]/libraries.tcl
foreach partition {pbm_bank pbm_tally} {
  set views [expr {[info exists ::env(VIEWS_$partition)] ? $::env(VIEWS_$partition) : "build/$partition"}]
  foreach corner $corners {
    read_liberty -corner $corner $views/${partition}_$corner.lib
  }
}
