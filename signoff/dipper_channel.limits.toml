# Dipper-SIEL channel partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the partition's estimate of 60,000 cells at two lanes
cells = 120000

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# static drop: 0.5% of the 3% per rail, the top takes 2.5%
[limits]
ir_drop_pct = 0.5

# partition metal: M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for IR analysis at full rate, added to what the macro's Liberty gives
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_64x256 = 7.0 }

# sustained workload: replay at eight samples a cycle with LANES edges every four cycles
[[goal]]
figure = "bench_throughput_pct"
min = 100

# outline frozen at RTL freeze: 197.1 um square, 63% utilization
[[goal]]
figure = "die_area_um2"
min = 38848
max = 38849
