# Bad input for b0_slack.tcl: the bank's constraints with a 600 ps clock
source [file normalize [file dirname [info script]]/../../constraints/pbm_bank.func.sdc]
create_clock -name clk -period 600 [get_ports clk]
