# Top clock tree and routing settings

# core_clk reaches every register of the top and of the lanes 590 ps after its pin, and
# cfg_clk its registers at the same time. Each tree gets a delay chain behind its test
# mux, so that scan_clk sees the same tree in shift. The lanes' clock pins and the SRAMs
# take branches of their own (below).
export CLOCK_TREE_ROOTS = core_clk:u_core_clock_mux.u_mux/Y cfg_clk:u_cfg_clock_mux.u_mux/Y
export CLOCK_CELLS = u_core_clock_mux.* u_cfg_clock_mux.*
# The tree builder places core_clk's test mux by the core_clk pin at the north edge, and
# scan_clk reaches it from the west edge over some 350 um, bare in func_hi: 325 ps at FF,
# after which shift hold repair broke func_hi by 660 ps. It gets repeaters every 60 um.
export REPEATED_CLOCK_PINS = u_core_clock_mux.u_mux/B1
export CLOCK_REPEATER_SPACING = 60
# The chains aim 30 ps short of 590 ps, since routing added about 30 ps to the tree's
# estimate on the fourth top (core_clk 634.4 ps over the top and the lanes). cfg_clk aims
# 15 ps later than core_clk, whose interface registers it reached 21.0 ps early at SS.
export DELAY_CHAINS = u_core_clock_mux.u_mux/Y,u_core_clock_mux.u_mux/Y,560 u_cfg_clock_mux.u_mux/Y,u_cfg_clock_mux.u_mux/Y,575
export DELAY_CHAIN_ALLOWANCE = 0
export DELAY_CHAIN_CELL = BUFx2_ASAP7_75t_L
export CLOCK_CORNER = slow
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 50
export CLOCK_WIRE_LAYER = M5

# Clock branches: name, pins, source, lead on the register mean in ps, and modes.
# The SRAMs' clock pins see core_clk 70 ps before the registers (DR-7), from the root of
# the tree. The lanes' core_clk pins lead by the lane's own core_clk insertion (155.3 ps)
# and their scan_clk pins, in shift, by 200 ps. The lead sets the lanes' shift paths to and
# from the top: the DFI outputs and the lanes' outputs into the top's registers want it
# small, the top's registers into the lanes want it large. At 247 ps, on the layout of
# 214d513, sign-off's slack check read -9.0 ps at FF on the DFI outputs, and a timing
# session on its extracted parasitics +4.5 ps on the lanes' outputs into the top's
# registers and +97.7 ps on the top's registers into the lanes; 47 ps less
# at SS, about 28 ps at FF in the chain's cells, centres the three. The DFI read inputs,
# which shift does not capture and its constraints bound without hold, no longer count.
# The lanes' outputs into the top's registers take hold buffers instead. The cfg_clk test mux
# takes scan_clk late enough for its registers to meet core_clk's in shift, since
# core_clk's test mux sits by the core_clk pin at the north edge, far from scan_clk.
export CLOCK_BRANCHES = sram_clock,*.u_ram/clk,u_core_clock_mux.u_mux/Y,70,func_hi \
  lane_core_clock,u_lane*/core_clk,core_clk,155,func_hi \
  lane_scan_clock,u_lane*/scan_clk,scan_clk,200,shift \
  cfg_scan_clock,u_cfg_clock_mux.u_mux/B1,scan_clk,0,shift
export BRANCH_TREE = u_core_clock_mux.u_mux/Y
export BRANCH_BUFFER = BUFx4_ASAP7_75t_L
# The lanes' scan_clk branch spans all eight lanes. Built to the main tree's 50 ps, it
# clocked lanes 0 and 7 some 20 ps late, and their DFI inputs missed shift hold by 24 ps,
# where no cell fits between the pin and the lane.
export BRANCH_MAX_SKEW = 10
# The branches over the eight lanes and the eight SRAM columns get a balanced tree of
# strong buffers, a leaf at each lane pin or column and a buffer midway between each pair,
# in place of the tree builder's: on the third top its trees had seven and eleven levels,
# lane 0 saw core_clk 50 ps after the other lanes once routed, and the SRAMs' branch,
# already later than its target at the tree stage, ended 4 ps behind the registers.
export BALANCED_BRANCHES = lane_core_clock lane_scan_clock sram_clock
export BALANCED_GROUP_WIDTH = 4
export BRANCH_MODES = shift
# scan_clk is held low in func_hi, so the tree stage leaves its port net unbuffered; cfg_clk
# meets its test mux straight from the port, which sign-off's port check fails
export CLOCK_PORT_BUFFERS = scan_clk cfg_clk
# and the function modes' repair would take its wires for data: they are held as built
export PROTECTED_CLOCK_PORTS = scan_clk
export HOLD_PORT_NETS = 1

# Repair
export HOLD_MARGIN = 10
# Every core-side input bit of the top needs about 60 ps at the fast corner, since its
# budget counts from the mean arrival with no margin
export HOLD_MAX_BUFFER_PERCENT = 60
# The first routed top lost 20 to 30 ps of setup from the tree stage to detailed routing,
# and its detailed routes left 346 pins over the slew limit at SS
export SETUP_MARGIN = 25
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20
export REPAIR_MODE = func_hi
# Hold is repaired with every mode at both corners in one session, after the tree and on
# the global routes. Repaired one mode at a time, shift put chains of up to 20 hold buffers
# on the register bridge's paths, which took func_hi to -940 ps after detailed routing,
# since that session saw no other mode's setup.
export HOLD_MODES =
export SCENE_REPAIR_MODES = func_hi func_lo shift
# The kit's delay cells, barred elsewhere, are let into hold repair alone
export HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_*

# The first routed top lost 20 to 30 ps of setup and left 346 pins over the slew limit
# between global and detailed routing: its estimates come from the extraction rules
export EXTRACTION_ESTIMATES = 1

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
export NET_LENGTH_SHARE = 0.25
export NET_LENGTH_EXTRA = 10
export NET_LENGTH_MATCH = 5
export ROUTING_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_TIME_LIMIT = 1800

# ECO on the routed top, on extracted wires, with slew and load, in one session of every
# mode at both corners. A session of shift alone once put hold buffers on func_hi's paths
# and took func_hi's setup from -42 to -401 ps. A session of func_hi follows, which first
# takes the repair buffers off the paths still failing setup. On the eighth top the
# session of every mode undid such a round for 1.4 ps of shift hold as the layout tool
# reads it, which sign-off reads about 70 ps better there.
export ECO_MODES = all func_hi

# Output hold is read against the early arrival of each port budget's reference register,
# as sign-off reads it. The router reads the late one, and its repair stages then delayed
# every top output by about the spread of the tree's arrivals (63 ps at FF).
export OUTPUT_HOLD_REFERENCE = tools/output_hold_reference.tcl
