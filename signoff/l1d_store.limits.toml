kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full-load macro power
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_64x64 = 3.0 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.071
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# west edge, load-store unit
[[timing.port]]
name = ["st0_*", "st1_*", "ld0_*", "ld1_*", "sb_empty"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# east edge, L2
[[timing.port]]
name = ["fill_*", "evict_*", "own_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# north edge, AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports, and every port under test
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained store rate of the workload run
[[goal]]
figure = "bench_store_rate"
min = 2.0
