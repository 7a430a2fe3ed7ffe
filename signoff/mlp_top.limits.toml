# PURUS-MLP top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own, set here at twice that; the size check allows
# 1.5 times this setting
cells = 32000

[limits]
# The 2% static drop is shared between the levels: 0.8% in the lane, 1.2% at the top
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

[power]
# Estimated SRAM power for the static drop
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# Clocks: setup uncertainty 3% of the period, hold 8 ps

[[timing.clock]]
name = ["lane_hi*"]
modes = ["func_hi", "func_lo"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lane_lo*"]
modes = ["func_hi", "func_lo"]
period_ns = 1.125
uncertainty_ns = [0.008, 0.03375]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func_hi"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]
optional = true

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func_lo"]
period_ns = 1.125
uncertainty_ns = [0.008, 0.03375]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func_hi", "func_lo"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func_hi", "func_lo"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports: a share of the period of the delay's clock, [min, max]

# DFI: 65% in both rates, since the PHY's DFI flops sit behind its gearbox
[[timing.port]]
name = ["dfi*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Write, tag and line ports: 45% of the core period
[[timing.port]]
name = ["wr*", "tag*", "line*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# AXI4-Lite: 50% of the cfg_clk period
[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Throughput, from the workload run of the top-level testbench
[[goal]]
figure = "bench_dfi_rate_pct"
min = 100

[[goal]]
figure = "bench_line_rate_pct"
min = 100

# Outline at RTL freeze: 684.504 by 208.44 um, from the eight lanes' outline, channels of
# at most 12 um, the SRAM columns and the port rows
[[goal]]
figure = "die_area_um2"
max = 142700
