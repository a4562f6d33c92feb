# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 0.8888

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name = ["ing_verdict_*"]
modes = ["func"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# throughput on random traffic
[[goal]]
figure = "bench_enqueue_rate"
min = 0.75

[[goal]]
figure = "bench_transmit_rate"
min = 1.5

# throughput with cells spread over banks
[[goal]]
figure = "bench_spread_enqueue_rate"
min = 1.0

[[goal]]
figure = "bench_spread_transmit_rate"
min = 2.0

# uncontended latency in cycles
[[goal]]
figure = "bench_admission_latency"
max = 7

[[goal]]
figure = "bench_chain_latency"
max = 9

# outline at RTL freeze: partitions at 54% utilization, spares included
[[goal]]
figure = "die_area_um2"
max = 82609
