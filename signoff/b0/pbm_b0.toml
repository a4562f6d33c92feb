# B0 banks
[[macro]]
name = "pbm_bank"
lef = "build/b0/pbm_bank/pbm_bank.lef"
gds = "build/b0/pbm_bank/final.gds"
lib = { slow = "build/b0/pbm_bank/pbm_bank_ss.lib", typical = "build/b0/pbm_bank/pbm_bank_tt.lib", fast = "build/b0/pbm_bank/pbm_bank_ff.lib" }
report = "build/signoff/pbm_bank_b0/report.json"

# reclaim takes turns with transmit when both wait
[[goal]]
figure = "bench_reclaim_share"
min = 0.38

# a queue below 16 cells is admitted at any threshold
[[goal]]
figure = "bench_small_queue_admits"
min = 88

[[goal]]
figure = "bench_small_queue_misses"
max = 0
