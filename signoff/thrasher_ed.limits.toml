# Thrasher-ED top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                          # ceiling: twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.5                      # 3% per rail, shared 2.5% top and 0.5% partition

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeram_256x128 = 3.5

[timing]
max_delay_ns = 0.88                    # one fast core period, on every crossing and asynchronous input

# PLL clocks run in every mode
[[timing.clock]]
name = ["clk_a"]
modes = ["fast", "slow", "shift"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["clk_b"]
modes = ["fast", "slow", "shift"]
period_ns = 1.24121
uncertainty_ns = [0.008, 0.03724]

# Core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["fast"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["core_clk"]
modes = ["slow"]
period_ns = 1.24121
uncertainty_ns = [0.008, 0.03724]

# AXI clock, core clock divided by two, and its forwarded copy
[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["fast"]
period_ns = 1.77776
uncertainty_ns = [0.008, 0.05334]

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["slow"]
period_ns = 2.48242
uncertainty_ns = [0.008, 0.07448]

# Deserializer word clocks
[[timing.clock]]
name = ["grp*_clk"]
modes = ["fast"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["grp*_clk"]
modes = ["slow"]
period_ns = 1.24121
uncertainty_ns = [0.008, 0.03724]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["axi_clk_out"]                 # the forwarded clock carries scan_clk in shift
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]
optional = true

# Deserializer data, 250 to 400 ps after grp_clk rises at the pins
[[timing.port]]
name = ["grp*_data*"]
modes = ["fast", "slow"]
input_ns = [0.25, 0.40]
against = "pin"

# Capture stream
[[timing.port]]
name = ["cap_ready"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["cap_valid", "cap_data*"]
modes = ["fast", "slow"]
output_ns = [0.0, 0.40]

# AXI4-Lite from a distant fabric
[[timing.port]]
name = ["axi_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["clk_a", "clk_b", "grp*_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the bench's sustained workload
[[goal]]
figure = "bench_bits_per_cycle"
min = 512

[[goal]]
figure = "throughput_gbps"
value = "bench_bits_per_cycle / period_ns"
min = 576

[[goal]]
figure = "bench_slow_bits_per_cycle"
min = 512

[[goal]]
figure = "throughput_slow_gbps"
value = "bench_slow_bits_per_cycle / period_clk_b_ns"
min = 412.5

# Outline at RTL freeze: four partitions at 58% with 4.3 um channels, the east memory block and
# 2.2:1 give 309.9 x 140.9 um
[[goal]]
figure = "die_area_um2"
max = 43700
