# Tally partition, functional mode
set constraints [file dirname [info script]]

# clock
create_clock -name clk -period 888.8 [get_ports clk]

# Hold scan_en at its operating value, since scan is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.sdc

# The macros have a typical view only, so derate them by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
# Derate the macros late by 10% for the same reason.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Budget every hop port at 500 ps, the top's share of one cycle, leaving about
# 360 ps for the partition's own side. The scan ports carry no traffic in this
# mode and take the same budget, so they stay timed without an exception.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set hop_in [all_inputs -no_clocks]
set hop_out [all_outputs]
set_input_delay {*}$core -max 500 $hop_in
set_input_delay {*}$core -min 0 $hop_in
set_output_delay {*}$core -max 500 $hop_out
set_output_delay {*}$core -min 0 $hop_out
