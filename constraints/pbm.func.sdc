# Top level, functional mode
set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name mgmt_clk -period 2500 [get_ports mgmt_clk]

# Hold the test inputs at their operating values, since scan is timed in shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.sdc
source /opt/signoff/sdc.tcl

# ingress, north edge
set core [at_mean_arrival clk]
set ingress_in [get_ports -filter "direction == input" ing_*]
set ingress_out [get_ports {ing_alloc_valid ing_alloc_cell* ing_link_ready ing_adm_ready}]
set verdict_out [get_ports -filter "direction == output" ing_verdict_*]
set_input_delay {*}$core -max 355 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 355 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out
set_output_delay {*}$core -max 485 $verdict_out
set_output_delay {*}$core -min 0 $verdict_out

# egress, south edge
set egress_in [get_ports -filter "direction == input" egr_*]
set egress_out [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$core -max 400 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set_output_delay {*}$core -max 400 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Time the test ports and core chains 0 to 23 over nearly the whole cycle. They carry
# no traffic in this mode, and the chains of the west banks cross the die to
# the scan pins on the east edge; shift mode holds them to 2 ns.
set test_in [get_ports {test_mode scan_en}]
set test_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend test_in [get_ports scan_in\[$chain\]]
  lappend test_out [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 10 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 10 $test_out
set_output_delay {*}$core -min 0 $test_out

# management ring, west end, and the ring chain 24
set ring [at_mean_arrival mgmt_clk]
set ring_in [get_ports {mgmt_in_valid mgmt_in_data* mgmt_in_last mgmt_out_ready mgmt_node_id* scan_in[24]}]
set ring_out [get_ports -filter "direction == output" {mgmt_* scan_out[24]}]
set_input_delay {*}$ring -max 1250 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 1250 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# clock crossings
source $constraints/pbm_crossings.sdc
