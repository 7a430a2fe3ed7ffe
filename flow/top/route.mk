# Top clock tree and routing settings

# core_clk reaches every register of the top and of the lanes 590 ps after its pin, and
# cfg_clk its registers at the same time. The lanes' core_clk pins carry their own
# insertion in their views, which the tree builder subtracts. Each tree gets a delay
# chain behind its test mux, so that scan_clk sees the same tree in shift.
export CLOCK_TREE_ROOTS = core_clk:u_core_clock_mux.u_mux/Y cfg_clk:u_cfg_clock_mux.u_mux/Y
export CLOCK_CELLS = u_core_clock_mux.* u_cfg_clock_mux.*
export DELAY_CHAINS = u_core_clock_mux.u_mux/Y,u_core_clock_mux.u_mux/Y,590 u_cfg_clock_mux.u_mux/Y,u_cfg_clock_mux.u_mux/Y,590
export DELAY_CHAIN_ALLOWANCE = 0
export DELAY_CHAIN_CELL = BUFx2_ASAP7_75t_L
export CLOCK_CORNER = slow
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CLOCK_WIRE_LAYER = M5

# The SRAMs' clock pins see core_clk 70 ps before the registers (DR-7), from a branch
# of their own at the root of the tree
export EARLY_BRANCH_PINS = *.u_ram/clk
export EARLY_BRANCH_TREE = u_core_clock_mux.u_mux/Y
export EARLY_BRANCH_OFFSET = 70
export EARLY_BRANCH_BUFFER = BUFx4_ASAP7_75t_L

# Repair
export HOLD_MARGIN = 10
# Every core-side input bit of the top needs about 60 ps at the fast corner, since its
# budget counts from the mean arrival with no margin
export HOLD_MAX_BUFFER_PERCENT = 60
export SETUP_MARGIN = 0
export REPAIR_MODE = func_hi

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_TIME_LIMIT = 2400
