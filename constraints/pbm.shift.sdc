# Top level, scan shift
set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# Hold the test inputs for shifting: internal resets inactive, chains connected.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/common.sdc
source /opt/signoff/sdc.tcl

# core ports and chains 0 to 23
set core [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {ing_* egr_* test_mode scan_en}]
set core_out [get_ports -filter "direction == output" {ing_* egr_*}]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_in [get_ports scan_in\[$chain\]]
  lappend core_out [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring ports and chain 24
set ring [at_mean_arrival mgmt_clk]
set ring_in [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready mgmt_node_id* scan_in[24]}]
set ring_out [get_ports -filter "direction == output" {mgmt_* scan_out[24]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# clock crossings
source $constraints/pbm_crossings.sdc
