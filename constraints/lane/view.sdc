# mlp_lane, timing views: every clock that can reach a register is live, so each pin gets its
# arcs for each of them (ps, fF). Written one corner at a time, with no driving cell, because
# the model would count a port driver into every arc.

# Clocks on their pins
create_clock -name lane_hi -period 833.333 [get_ports lane_hi_clk]
create_clock -name lane_lo -period 1125 [get_ports lane_lo_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode and scan_en stay free, so lane_hi, lane_lo and scan_clk all pass the muxes.
# Only one source drives the lane_clk tree at a time, and scan_clk replaces every
# functional root, so the groups are exclusive behind the muxes. They also drop the paths
# between the mux's hi and lo control flops, which reach no pin and are timed in the modes.
set_clock_groups -physically_exclusive -group {lane_hi} -group {lane_lo} -group {scan_clk}
set_clock_groups -physically_exclusive -group {core_clk} -group {scan_clk}

# The lane clock's insertion target, 420 ps from the pin through the mux, stands in for the
# tree until the views are written from a propagated one, which then replaces it
set_clock_latency 420 [get_clocks {lane_hi lane_lo}]

# Loads
set_load 4 [all_outputs]

# Asynchronous inputs
# Resets and the PHY's rate acknowledge reach only two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 833.333
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports lane_rate_ack] 1000
set_false_path -hold -from [get_ports lane_rate_ack]

# PHY rate output at a lane reset
# The lo side's reset also clears lane_rate_lo, since lane_clk has no edge while the rate
# mux hands over. In function it changes the output only while lane_rst_n is low, when the
# PHY slice is in reset with the same pin and samples nothing, and the bench asserts that it
# never does so with lane_rst_n high. The views leave that path out, so that the output's
# arcs at the top are those of its lane_clk register. The modes bound it like the reset pin.
# The timing model drops exceptions with -to, so this one names only the start, whose other
# paths stay inside the lane.
set_false_path -from [get_cells {u_clock_mux.u_lo_reset_sync.second_stage*}]

# Crossings between the lane clocks and core_clk
# Gray pointers, FIFO words qualified by them and synchronized levels, bounded to the faster
# period without hold.
set_max_delay -ignore_clock_latency -from [get_clocks {lane_hi lane_lo}] -to [get_clocks core_clk] 833.333
set_false_path -hold -from [get_clocks {lane_hi lane_lo}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lane_hi lane_lo}] 833.333
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane_hi lane_lo}]

# QUIET_WINDOW into lane_clk
# Software may rewrite QUIET_WINDOW while the window runs, and the lane compares the count
# with the synchronized value in every cycle. The window passes only when the comparison
# holds in two consecutive cycles, which rejects a value caught half changed only if all 16
# bits reach the first stage within half a lane_hi period of each other.
set quiet_window_bits [get_cells {u_registers.quiet_window[*]*}]
set quiet_window_first [get_pins {u_quiet_window.u_window_sync.first_stage[*]*/D}]
set_max_delay -ignore_clock_latency -from $quiet_window_bits -to $quiet_window_first 416.667
