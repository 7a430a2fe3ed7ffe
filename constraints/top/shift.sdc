# mlp_top, mode shift: scan_clk replaces every clock root, here and in the lanes (ps, fF)

set lanes {0 1 2 3 4 5 6 7}
set channels {0 1 2 3}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode: the test muxes pass scan_clk to every root and the flops take scan_in
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The PHY and the core clock source hold their clocks low while the chains shift. The test
# muxes replace them on every root, and the lanes' views would else give them arcs.
set_case_analysis 0 [get_ports core_clk]
foreach lane $lanes {
  set_case_analysis 0 [get_ports "lane${lane}_hi_clk lane${lane}_lo_clk"]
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

# Scan chains, 50% of scan_clk outside
set scan_outside 5000
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_outside $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs

# Functional ports, held to the same budget against scan_clk
set data_inputs {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}
set data_outputs {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}
foreach lane $lanes {
  lappend data_inputs wr${lane}_valid "wr${lane}_data[*]" "wr${lane}_meta[*]" tag${lane}_valid "tag${lane}_id[*]"
  lappend data_outputs "dfi${lane}_wrdata[*]" dfi${lane}_wrdata_en lane${lane}_rate_lo wr${lane}_ready tag${lane}_ready
}
foreach channel $channels {
  lappend data_inputs line${channel}_ready
  lappend data_outputs line${channel}_valid "line${channel}_data[*]" "line${channel}_id[*]" "line${channel}_meta[*]" "line${channel}_flags[*]"
}
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_outside [get_ports $data_inputs]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports $data_inputs]
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_outside [get_ports $data_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports $data_outputs]

# DFI read data in shift
# The DFI inputs come from the PHY's DFI flops, which the PHY's held clocks leave still
# (the case analysis above), and inside each lane they reach only the functional D pins
# of scan flops, which scan_en deselects. Shift therefore captures no DFI input. The
# timer still sees a hold check on them, since the kit's scan flops carry an unconditioned
# D check beside the ones under !SE, and the lanes' views merge the modes. Each DFI input
# is bounded like a static input to one scan_clk period, without hold. The scan shift
# simulation asserts that the chains shift the same words while the DFI inputs toggle.
set dfi_inputs {}
foreach lane $lanes {
  lappend dfi_inputs "dfi${lane}_rddata[*]" dfi${lane}_rddata_valid
}
set_max_delay -ignore_clock_latency -from [get_ports $dfi_inputs] 10000
set_false_path -hold -from [get_ports $dfi_inputs]

# Asynchronous inputs
# Resets and the PHY's rate acknowledge still reach only two-flop synchronizers, now clocked
# by scan_clk, and keep the bound of the functional modes.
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
