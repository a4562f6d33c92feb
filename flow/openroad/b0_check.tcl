# Router's rule check of one box of a database
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  close [open $::env(CHECK_REPORT) w]
}
