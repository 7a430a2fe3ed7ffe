# mlp_lane, mode func_hi: the rate mux passes lane_hi to every lane_clk register (ps, fF)

# PHY clocks
create_clock -name lane_hi -period 833.333 [get_ports lane_hi_clk]
set_clock_uncertainty -setup 25 [get_clocks lane_hi]
set_clock_uncertainty -hold 8 [get_clocks lane_hi]

create_clock -name lane_lo -period 1125 [get_ports lane_lo_clk]
set_clock_uncertainty -setup 33.75 [get_clocks lane_lo]
set_clock_uncertainty -hold 8 [get_clocks lane_lo]

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: the test muxes pass the functional clocks and the chains are idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Rate mux on lane_hi: the lo gate's input to the OR is held low, so lane_lo clocks only the
# mux's lo-side control flops. The hi gate's enable stays free, since a held ICG enable
# stops the clock in the timer.
set_case_analysis 0 [get_pins u_clock_mux.u_or.u_or/B]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# DFI and PHY rate, 65% of lane_hi outside
set lane_outside [expr {0.65 * 833.333}]
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set dfi_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en lane_rate_lo}]
set_input_delay {*}[at_mean_arrival lane_hi] -max $lane_outside $dfi_inputs
set_input_delay {*}[at_mean_arrival lane_hi] -min 0 $dfi_inputs
set_output_delay {*}[at_mean_arrival lane_hi] -max $lane_outside $dfi_outputs
set_output_delay {*}[at_mean_arrival lane_hi] -min 0 $dfi_outputs

# Core side, 60% of core_clk outside. Registers sit on both sides of the boundary, and of the
# 1,000 ps cycle the top keeps 600 ps for its clock to output, up to 150 um of repeated wire
# and the 100 ps core_clk skew, the lane 370 ps for a port buffer, local wire and setup.
set core_outside 600
set core_inputs [get_ports {wr_valid wr_data[*] wr_meta[*] tag_valid tag_id[*] ctl_req_valid ctl_req_write ctl_req_addr[*] ctl_req_wdata[*] ctl_rate_req ctl_rate_target}]
set core_outputs [get_ports {wr_credit tag_open rd_valid rd_data[*] rd_meta[*] rd_id[*] rd_flags[*] rd_last ctl_link_up ctl_rsp_valid ctl_rsp_rdata[*] ctl_rate_lo ctl_phy_lo ctl_event[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_outside $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# Scan data in function
# scan_en is 0 here, so the chains are idle and their ports hold still, as a reset does.
# Each is bounded like a static input to one scan_clk period, without hold, and shift
# times the same routes against scan_clk.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency -from $scan_inputs 10000
set_false_path -hold -from $scan_inputs
set_max_delay -ignore_clock_latency -to $scan_outputs 10000
set_false_path -hold -to $scan_outputs

# Asynchronous inputs
# Resets and the PHY's rate acknowledge are asynchronous levels taken only by two-flop
# synchronizers. Each is bounded to one period of the fastest clock it reaches, without hold.
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 833.333
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports lane_rate_ack] 1000
set_false_path -hold -from [get_ports lane_rate_ack]

# PHY rate output at a lane reset
# The lo side's reset also clears lane_rate_lo, since lane_clk has no edge while the rate
# mux hands over. It changes the output only while lane_rst_n is low, when the PHY slice is
# in reset with the same pin and samples nothing, so that path has no hold check and is
# bounded to one lane_hi period. The bench asserts that the output never changes that way
# with lane_rst_n high.
set lo_reset [get_cells {u_clock_mux.u_lo_reset_sync.second_stage*}]
set_max_delay -ignore_clock_latency -from $lo_reset -to [get_ports lane_rate_lo] 833.333
set_false_path -hold -from $lo_reset -to [get_ports lane_rate_lo]

# Crossings between lane_hi and core_clk
# Gray pointers, FIFO words qualified by them and synchronized levels. The bound of the
# shorter period keeps the bits of a pointer within one launch cycle of each other and lands
# a FIFO word before its pointer can be seen.
# The same bound holds the scan links from the mux's lane_lo control flops into core_clk
# flops, idle in this mode. Which of the two mux clocks has such links depends on the
# chain order, so both share one exception.
set_max_delay -ignore_clock_latency -from [get_clocks {lane_hi lane_lo}] -to [get_clocks core_clk] 833.333
set_false_path -hold -from [get_clocks {lane_hi lane_lo}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_hi] 833.333
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_hi]

# QUIET_WINDOW into lane_clk
# Software may rewrite QUIET_WINDOW while the window runs, and the lane compares the count
# with the synchronized value in every cycle. The window passes only when the comparison
# holds in two consecutive cycles, which rejects a value caught half changed only if all 16
# bits reach the first stage within half a lane_hi period of each other.
set quiet_window_bits [get_cells {u_registers.quiet_window[*]*}]
set quiet_window_first [get_pins {u_quiet_window.u_window_sync.first_stage[*]*/D}]
set_max_delay -ignore_clock_latency -from $quiet_window_bits -to $quiet_window_first 416.667

# Crossings between the mux's two sides
# Each gate's enable and rate_select reach the other side only through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks lane_hi] -to [get_clocks lane_lo] 833.333
set_false_path -hold -from [get_clocks lane_hi] -to [get_clocks lane_lo]
set_max_delay -ignore_clock_latency -from [get_clocks lane_lo] -to [get_clocks lane_hi] 833.333
set_false_path -hold -from [get_clocks lane_lo] -to [get_clocks lane_hi]
