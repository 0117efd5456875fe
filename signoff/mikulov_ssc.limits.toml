# Mikulov-SSC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 32,000 standard cells
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power, judged at the sustained workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Targets hold at the slow corner
[power]
corner = "slow_1p08V_125C"
mode = "func"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.21]

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# West edge: samples
[[timing.port]]
name = "smp_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# East edge: combined symbols and the decoder's ready
[[timing.port]]
name = "sym_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# North edge: AXI4-Lite on the register clock
[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 10

# South edge: scan data in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# South edge: memory BIST status
[[timing.port]]
name = "bist_*"
modes = ["mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: 2.1 Msym/s combined at sym_*
[[goal]]
figure = "bench_ksym_per_s"
min = 2100

# Outline fixed at RTL freeze: 1.5:1 core at 53% utilization, 2,352.96 x 1,568.70 um die; never grown
[[goal]]
figure = "die_area_um2"
max = 3691089
