# Top-level sign-off, B0
# revision b0 has both changes; b0_bank_a0 (-D revision=b0_bank_a0) keeps the
# A0 banks with the B0 tally
name = "pbm_$revision"
include = ["signoff/pbm.limits.toml", "signoff/b0/pbm_$revision.toml"]
design = "designs/pbm_$revision.json"

[vars]
revision = "b0"

[files]
synth = "build/$revision/pbm/synth.v"
odb = "build/$revision/pbm/final.odb"
gds = "build/$revision/pbm/final.gds"

# A0's routed database is the start. B0 is metal-only: every instance keeps
# its master, place and orientation, spare cells take the change, and only V1
# and above may differ.
[frozen]
start = "build/pbm/final.odb"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
reason = "metal-only respin of A0: the spare cells take the change, rewired on V1 and above"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pbm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbm.shift.sdc"]

# The scan ports carry no traffic in func, so the specification gives them no
# budget there. They are timed over nearly the whole cycle, since the west banks'
# chains cross the die to the east edge; shift mode holds them to 2 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# macros inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# hardened partitions, from their own runs; the bank is in the revision file
[[macro]]
name = "pbm_tally"
lef = "build/b0/pbm_tally/pbm_tally.lef"
gds = "build/b0/pbm_tally/final.gds"
lib = { slow = "build/b0/pbm_tally/pbm_tally_ss.lib", typical = "build/b0/pbm_tally/pbm_tally_tt.lib", fast = "build/b0/pbm_tally/pbm_tally_ff.lib" }
report = "build/signoff/pbm_tally_b0/report.json"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks; each reaches only its own two-stage synchronizer (u_rst_sync, u_mgmt.u_sync_ring_reset)"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive while the chains shift, so the raw resets reach no other logic"

# management-ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_command_fifo.write_gray*", "u_mgmt.u_command_fifo.read_gray*", "u_mgmt.u_response_fifo.write_gray*", "u_mgmt.u_response_fifo.read_gray*", "u_mgmt.u_command_fifo.read_count[1]", "u_mgmt.u_response_fifo.read_count[1]"]
reason = "Gray-coded FIFO pointers, each bit through its own u_sync_write_pointer or u_sync_read_pointer; the top bit of a Gray pointer equals that of its binary count, and synthesis keeps one register for both, named read_count[1]"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_core_handshake.request*", "u_mgmt.u_core_handshake.acknowledge*", "u_mgmt.u_ring_handshake.request*", "u_mgmt.u_ring_handshake.acknowledge*"]
reason = "reset handshake that clears both sides of the crossing, through u_sync_request and u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_command_fifo.g_entry*", "u_mgmt.u_response_fifo.g_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps flops for scan flops and stitches the chains; the RTL ties scan_out low"

