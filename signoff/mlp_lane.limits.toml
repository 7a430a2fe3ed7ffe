# PURUS-MLP lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned 24,000 cells, set here at twice that, since synthesis settings alone move the
# count by half; the size check allows 1.5 times this setting
cells = 48000

[limits]
# The 2% static drop is shared between the levels: 0.8% in the lane, 1.2% at the top
ir_drop_pct = 0.8

[routing]
# Lanes route to M6, so the top can cross them on M7
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at RTL freeze: 74.088 by 92.34 um, from 52% starting utilization of the first
# synthesis with scan flops and taps
[[goal]]
figure = "die_area_um2"
max = 6842
