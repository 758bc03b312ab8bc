# Kazanlak-SFTD, functional ECO of the 1.5 GHz grade: the specification's limits for the flat block, the same as the grade's own

kind = "block"
kit = "asap7"

# ceiling at twice the planned 80,000 cells, since synthesis settings alone move the count by half
cells = 160000

[limits]
# 3% at 1.25 times peak power; static drop scales with current, so 3 / 1.25 = 2.4% at the workload's peak
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak power: the workload run prints a window inside one correlation sweep with the FFT and a vote running
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# memory power for the drop analysis, per instance
[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram7_64x256 = 2.0
fakeram7_256x34 = 1.2
fakeram_256x64 = 2.0

# core clock: 1.5 GHz in functional and BIST modes, 100 MHz in scan
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.022]

# JTAG: half the TCK period, in every mode
[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# west: the front end abuts
[[timing.port]]
name = "smp_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "frame_ref"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

# east: the sync controller sits across a channel
[[timing.port]]
name = "fwd_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.370]
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB: 4.5 ns each way
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan shift and capture at 100 MHz: every port at half the period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port, in every mode: the driver and load of the neighbouring block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput: real-time search of all four streams
[[goal]]
figure = "bench_search_load_pct"
max = 55.0

# forwarded samples: at most 6 cycles, the same for every sample
[[goal]]
figure = "bench_fwd_latency_cycles"
max = 6

[[goal]]
figure = "bench_fwd_latency_spread_cycles"
max = 0

# March C- on all 21 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 50000

# outline at RTL freeze: 1.5:1, 63% starting utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
max = 39700
