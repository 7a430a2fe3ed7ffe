# mlp_lane, mode shift: scan_clk replaces every clock root and the chains shift (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode: the test muxes pass scan_clk to every root and the flops take scan_in
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The PHY holds its clocks low while the chains shift. They reach only the rate mux gates,
# which the test mux bypasses.
set_case_analysis 0 [get_ports {lane_hi_clk lane_lo_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Scan chains, 50% of scan_clk outside
set scan_outside 5000
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs

# Functional ports, held to the same budget against scan_clk
set data_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid wr_valid wr_data[*] wr_meta[*] tag_valid tag_id[*] ctl_req_valid ctl_req_write ctl_req_addr[*] ctl_req_wdata[*] ctl_rate_req ctl_rate_target}]
set data_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en lane_rate_lo wr_credit tag_open rd_valid rd_data[*] rd_meta[*] rd_id[*] rd_flags[*] rd_last ctl_link_up ctl_rsp_valid ctl_rsp_rdata[*] ctl_rate_lo ctl_phy_lo ctl_event[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs

# Asynchronous inputs
# Resets and the PHY's rate acknowledge still reach only two-flop synchronizers, now clocked
# by scan_clk, and keep the bound of the functional modes.
set_max_delay -ignore_clock_latency -from [get_ports lane_rst_n] 833.333
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports lane_rate_ack] 1000
set_false_path -hold -from [get_ports lane_rate_ack]

# PHY rate output from the lo side's reset
# In shift the lo side's reset synchronizer is a scan flop, so its shift data reaches
# lane_rate_lo through the gate that clears the output at a lane reset. The PHY holds its
# clocks low while the chains shift and samples nothing, and the path exists for a lane
# reset in function, so it has no hold check here. Padding it for hold would slow the
# register's path to the pin in function.
set_false_path -hold -from [get_cells {u_clock_mux.u_lo_reset_sync.second_stage*}] -to [get_ports lane_rate_lo]
