# Top-level crossings and asynchronous resets

# Bound the management-ring crossings from clk to mgmt_clk by one core period,
# since the Gray pointers and held words must settle within a receiving cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Bound the crossings from mgmt_clk to clk the same way.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Cut hold from clk to mgmt_clk, because the receiving synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Cut hold from mgmt_clk to clk for the same reason.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Bound the raw resets into their synchronizers by one core period, because
# they are asynchronous to both clocks and each is synchronized in both domains.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Cut hold on the raw resets, since the synchronizers resolve any arrival.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
