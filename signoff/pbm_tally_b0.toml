# Tally partition sign-off, B0
include = "signoff/pbm_tally.limits.toml"
design = "designs/pbm_tally_b0.json"

[files]
synth = "build/b0/pbm_tally/synth.v"
odb = "build/b0/pbm_tally/final.odb"
gds = "build/b0/pbm_tally/final.gds"

# A0's routed database is the start. B0 is metal-only: every instance keeps
# its master, place and orientation, spare cells take the change, and only V1
# and above may differ.
[frozen]
start = "build/pbm_tally/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = "metal-only respin of A0: the spare cells take the change, rewired on V1 and above"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pbm_tally.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbm_tally.shift.sdc"]

# port budgets of the hops from the top, derived under Port budgets in Constraints
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The banks' macros stand in the top's bench around this partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps flops for scan flops and stitches the chains; the RTL ties scan_out low"

# The queue array decodes cfg_addr[10:0] (512 queues of four fields). The top's
# configuration engine forwards only unit-1 offsets below 2,048 and unit-2
# offsets below 128, so bits 11 to 14 are always 0 at this port.
[[allow]]
what = "unread_input"
names = ["cfg_addr[11]", "cfg_addr[12]", "cfg_addr[13]", "cfg_addr[14]"]
reason = "the top forwards only unit-1 offsets below 2,048 and unit-2 offsets below 128 (in_range in rtl/pbm_config.sv)"

# B0's own goals: a queue below 16 cells is admitted at any threshold
[[goal]]
figure = "bench_small_queue_admits"
min = 88

[[goal]]
figure = "bench_small_queue_misses"
max = 0
