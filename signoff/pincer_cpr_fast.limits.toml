# Pincer-CPR 1.125 GHz speed grade, limits from the specification

kind = "block"
kit = "asap7"

# Same RTL as the 1.0625 GHz grade, about 52,000 placed cells; this ceiling is twice that
cells = 104000

# Setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
# The block's share of the 2% from the bumps; the top level keeps the other 1% as in the 1.0625 GHz grade
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Memory power for IR analysis, per macro at full rate: 1.5 mW at 1.0625 GHz, scaled to 1.125 GHz
macro_mw.fakeregfile_32x46 = 1.6

[timing]
# A crossing is bounded by one core clock period
max_delay_ns = 0.888

# Core clock, 1.125 GHz for 4.5 GBd subcarriers at four symbols per cycle, rounded down to the ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# Fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# IF samples from the abutting channelizer; the neighbours' budgets stay in ps, since their paths do not shrink with this clock
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

# Symbols to the demapper one block away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.424]
load_ff = 10.0

# AHB-Lite request, and the bus reset, which deasserts in step with hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

# AHB-Lite response
[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.25]

# Tester budgets in scan shift, a quarter of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: 52% starting utilization of the core less the keep-out, 151.85 x 117.99 um
[[goal]]
figure = "die_area_um2"
max = 17920
