# Lane clock tree and routing settings

# The lane_clk tree starts behind the rate mux and its test mux. A delay chain brings the
# mean insertion up to the PHY's 420 ps at the slow corner. It sits between the OR and the
# test mux, so that scan_clk reaches the lane_clk registers without it. Scan chains run
# through registers of every tree, and behind the chain every such link missed hold in shift.
export CLOCK_TREE_ROOTS = lane_clk:u_clock_mux.u_test_mux.u_mux/Y core_clk:u_core_test_mux.u_mux/Y
export CLOCK_CELLS = u_clock_mux.* u_core_test_mux.*
# lane_lo clocks only the rate mux's lo-side control flops in func_hi, too few for a tree.
# lane_hi gets the same buffer, so that both clocks reach the delay chain alike.
export CLOCK_PORT_BUFFERS = lane_hi_clk lane_lo_clk
# Chains as root pin, pin of the tree behind it and mean insertion in ps
export DELAY_CHAINS = u_clock_mux.u_or.u_or/Y,u_clock_mux.u_test_mux.u_mux/Y,420
# Extracted wires gave the tree 13 ps less than the placement estimate that sizes the chain
export DELAY_CHAIN_ALLOWANCE = 13
export DELAY_CHAIN_CELL = BUFx2_ASAP7_75t_L
export CLOCK_CORNER = slow
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CLOCK_WIRE_LAYER = M5

# Repair
export HOLD_MARGIN = 10
export HOLD_MAX_BUFFER_PERCENT = 20
# Sign-off read the routed lane 1 ps worse than the flow on a DFI input, with no margin
export SETUP_MARGIN = 15
export REPAIR_MODE = func_hi
export HOLD_MODES = func_lo shift

# Routing. Clocks stay off M2 and M3 to keep their wires short and their resistance low.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_TIME_LIMIT = 1080
