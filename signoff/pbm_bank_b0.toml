# Bank partition sign-off, B0
include = "signoff/pbm_bank.limits.toml"
design = "designs/pbm_bank_b0.json"

[files]
synth = "build/b0/pbm_bank/synth.v"
odb = "build/b0/pbm_bank/final.odb"
gds = "build/b0/pbm_bank/final.gds"

# A0's routed database is the start. B0 is metal-only: every instance keeps
# its master, place and orientation, spare cells take the change, and only V1
# and above may differ.
[frozen]
start = "build/pbm_bank/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = "metal-only respin of A0: the spare cells take the change, rewired on V1 and above"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pbm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbm_bank.shift.sdc"]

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
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The tally's macros stand in the top's bench around this partition.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps flops for scan flops and stitches the chains; the RTL ties scan_out low"


# B0's own goal: reclaim takes turns with transmit when both wait
[[goal]]
figure = "bench_reclaim_share"
min = 0.38
