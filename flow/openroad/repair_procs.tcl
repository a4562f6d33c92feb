# Repair bounds shared by the placement, tree and routing stages

# Repair the B0 stages to 300 ps of setup margin, since a metal-only change will
# add two gate levels on spares there. The bound serves repair alone: the
# reports and sign-off read the SDC without it.
proc bound_b0_stages {} {
  set bound [expr {888.8 - 27.0 - 300.0}]
  set from [get_cells -quiet u_arbiter.*]
  if {[llength $from] > 0} {
    set_max_delay $bound -from $from
  }
  set to [get_cells -quiet u_compare.*]
  if {[llength $to] > 0} {
    set_max_delay $bound -to $to
  }
}

# Repair hold with scan_en free, so that the shift paths between neighbours in a
# chain get their delay too, then hold it at 0 again for the functional checks.
proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
