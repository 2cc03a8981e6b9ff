# Dipper-SIEL top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the top level's own estimate of 25,000 cells
cells = 50000

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# register port clock, functional, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# both clocks in scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# record streams: the memory controller abuts the notch edges
[[timing.port]]
name = ["rec*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# edge stream to the measurement engine
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# register port, including reg_clk and reg_rst_n
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan ports while functional
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# core clock and reset
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# static drop: 2.5% of the 3% per rail, the partition takes 0.5%
[limits]
ir_drop_pct = 2.5

# top metal: signals up to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis at full rate, added to what the macro's Liberty gives
[power]
macro_mw = { fakeregfile_128x64 = 4.0 }

# sustained workload: replay at eight samples a cycle with LANES edges every four cycles in each channel
[[goal]]
figure = "bench_throughput_pct"
min = 100

# outline frozen at RTL freeze: the L's bounding box, 627.588 x 426.06 um
[[goal]]
figure = "die_area_um2"
min = 267389
max = 267391
