# A0 banks, as signed off
[[macro]]
name = "pbm_bank"
lef = "build/pbm_bank/pbm_bank.lef"
gds = "build/pbm_bank/final.gds"
lib = { slow = "build/pbm_bank/pbm_bank_ss.lib", typical = "build/pbm_bank/pbm_bank_tt.lib", fast = "build/pbm_bank/pbm_bank_ff.lib" }
report = "build/signoff/pbm_bank/report.json"

# a queue below 16 cells is admitted at any threshold
[[goal]]
figure = "bench_small_queue_admits"
min = 88

[[goal]]
figure = "bench_small_queue_misses"
max = 0
