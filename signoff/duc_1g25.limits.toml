# Mallorca-DUC limits, 1.25 GHz speed grade

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# Core clock, the 10 GS/s converter divided by eight
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.008, 0.200]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# West edge
[[timing.port]]
name = ["band_*", "frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.400]

# East edge
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# North edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 3.300]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 3.300]

# Throughput of the sustained workload
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_band_samples_per_cycle"
min = 0.5

# Outline frozen at RTL freeze: die 181.710 x 122.580 um, core 177.390 x 118.260 um (3:2 at 54% with scan flops)
[[goal]]
figure = "die_area_um2"
max = 22274.02
