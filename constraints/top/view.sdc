# mlp_top, timing views: every clock that can reach a register is live, so each pin gets its
# arcs for each of them (ps, fF). Written one corner at a time, with no driving cell, because
# the model would count a port driver into every arc.

set lanes {0 1 2 3 4 5 6 7}

# Clocks on their pins
# cfg_clk is core_clk divided by two outside the block, so the pair stays one synchronous
# domain, as in the modes.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
foreach lane $lanes {
  create_clock -name lane_hi_$lane -period 833.333 [get_ports lane${lane}_hi_clk]
  create_clock -name lane_lo_$lane -period 1125 [get_ports lane${lane}_lo_clk]
}

# test_mode and scan_en stay free, so scan_clk passes the top's test muxes and every lane's.
# scan_clk replaces each functional root when it runs, and each lane's tree carries only one
# of its sources at a time, so the groups are exclusive behind the muxes.
set_clock_groups -physically_exclusive -group {core_clk cfg_clk} -group {scan_clk}
foreach lane $lanes {
  set_clock_groups -physically_exclusive -group lane_hi_$lane -group lane_lo_$lane -group scan_clk
}

# Loads
set_load 4 [all_outputs]

# The SRAMs have a typical view only, so their arcs and checks get 10%, as in the modes
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Asynchronous inputs
# Resets and the PHY's rate acknowledge reach only two-flop synchronizers, here or inside
# the lanes.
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
