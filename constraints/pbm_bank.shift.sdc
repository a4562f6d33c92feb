# Bank partition, scan shift
set constraints [file dirname [info script]]

# clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en for shifting.
set_case_analysis 1 [get_ports scan_en]

source $constraints/common.sdc

# The macros have a typical view only, so derate them by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# Derate the macros late by 10% for the same reason.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set every_in [all_inputs -no_clocks]
set every_out [all_outputs]
set_input_delay {*}$core -max 2000 $every_in
set_input_delay {*}$core -min 0 $every_in
set_output_delay {*}$core -max 2000 $every_out
set_output_delay {*}$core -min 0 $every_out
