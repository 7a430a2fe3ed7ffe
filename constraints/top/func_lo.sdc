# mlp_top, mode func_lo: every lane runs on its lane_lo (ps, fF)

set lanes {0 1 2 3 4 5 6 7}
set channels {0 1 2 3}

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock
# cfg_clk is core_clk divided by two outside the block, its rising edges on every second
# core_clk rising edge. Both are created on their pins with no source latency, so the
# pair is timed as one synchronous domain.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# PHY clocks, one for each lane
foreach lane $lanes {
  create_clock -name lane_lo_$lane -period 1125 [get_ports lane${lane}_lo_clk]
  set_clock_uncertainty -setup 33.75 [get_clocks lane_lo_$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_lo_$lane]
}

# DFI reference clocks
# The PHY clocks its DFI flops 420 ps after its clock pin at the slow corner, and the lane's
# own DFI registers sit at the same insertion inside the lane's views. The DFI delays
# therefore count from a virtual lane_clk_N that follows lane_lo_N by the PHY's insertion.
# That insertion is a tree on the same die, so it follows the corner as the lane's own tree
# does: the lane's views give its DFI tree 433.8 ps (slow), 314.2 ps (typical) and 245.3 ps
# (fast), hence 420 ps, 304 ps and 237 ps for the PHY. Sign-off names the corner it times in
# SIGNOFF_ROLE; a session without it (the layout flow) times the slow corner's 420 ps.
set phy_insertion {slow 420 typical 304 fast 237}
set phy_corner slow
if {[info exists ::SIGNOFF_ROLE]} {
  set phy_corner $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set phy_corner $::env(SIGNOFF_ROLE)
}
foreach lane $lanes {
  create_clock -name lane_clk_$lane -period 1125
  set_clock_latency -source [dict get $phy_insertion $phy_corner] [get_clocks lane_clk_$lane]
  set_clock_uncertainty -setup 33.75 [get_clocks lane_clk_$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk_$lane]
}

# Functional mode: the test muxes pass the functional clocks and the chains are idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The lane's views carry arcs for each clock that can reach a lane pin. Holding the other PHY
# clock and scan_clk low keeps only this rate's arcs, as the rate mux and the test mux do in
# the lane. The lane's own modes time its lane_hi control flops.
set_case_analysis 0 [get_ports scan_clk]
foreach lane $lanes {
  set_case_analysis 0 [get_ports lane${lane}_hi_clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs and checks get 10%
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

source /opt/signoff/sdc.tcl

# DFI and PHY rate, 65% of lane_lo outside
set lane_outside [expr {0.65 * 1125}]
foreach lane $lanes {
  set dfi_inputs [get_ports "dfi${lane}_rddata[*] dfi${lane}_rddata_valid"]
  set dfi_outputs [get_ports "dfi${lane}_wrdata[*] dfi${lane}_wrdata_en lane${lane}_rate_lo"]
  set_input_delay -clock lane_clk_$lane -max $lane_outside $dfi_inputs
  set_input_delay -clock lane_clk_$lane -min 0 $dfi_inputs
  set_output_delay -clock lane_clk_$lane -max $lane_outside $dfi_outputs
  set_output_delay -clock lane_clk_$lane -min 0 $dfi_outputs
}

# Write, tag and line ports, 45% of core_clk outside
set core_outside 450
set core_inputs {}
set core_outputs {}
foreach lane $lanes {
  lappend core_inputs wr${lane}_valid "wr${lane}_data[*]" "wr${lane}_meta[*]" tag${lane}_valid "tag${lane}_id[*]"
  lappend core_outputs wr${lane}_ready tag${lane}_ready
}
foreach channel $channels {
  lappend core_inputs line${channel}_ready
  lappend core_outputs line${channel}_valid "line${channel}_data[*]" "line${channel}_id[*]" "line${channel}_meta[*]" "line${channel}_flags[*]"
}
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports $core_inputs]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $core_inputs]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports $core_outputs]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $core_outputs]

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

# AXI4-Lite and irq, 50% of cfg_clk outside
set cfg_outside 1000
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max $cfg_outside $axil_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $axil_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max $cfg_outside $axil_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $axil_outputs

# Asynchronous inputs
# Resets and the PHY's rate acknowledge are levels taken only by two-flop synchronizers,
# here or inside the lanes. Each is bounded to one period of the fastest clock it reaches,
# without hold.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 2000
set_false_path -hold -from [get_ports cfg_rst_n]
foreach lane $lanes {
  set_max_delay -ignore_clock_latency -from [get_ports lane${lane}_rst_n] 833.333
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports lane${lane}_rate_ack] 1000
  set_false_path -hold -from [get_ports lane${lane}_rate_ack]
}
