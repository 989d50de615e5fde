# Lane-group partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                          # ceiling: twice the partition's own estimate of 20,000

[limits]
ir_drop_pct = 0.5                      # 3% per rail, shared 0.5% partition and 2.5% top

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 0.88                    # one fast core period, on the FIFO pointers and asynchronous inputs

# Deserializer word clock
[[timing.clock]]
name = ["grp_clk"]
modes = ["fast"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["grp_clk"]
modes = ["slow"]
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

# Scan shift, entering on the core_clk port
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Outline at RTL freeze: the routed partition's 1,743 um2 of cells at 58% utilization, a 46.0 um core
# width and 0.54 um core margins give 47.1 x 66.4 um
[[goal]]
figure = "die_area_um2"
max = 3130
