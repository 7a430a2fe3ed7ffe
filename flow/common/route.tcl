# Detailed route

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
read_db $::env(ROUTE_RESULTS)/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(REPAIR_MODE).sdc
set_propagated_clock [all_clocks]
set_route_wire_values
source flow/common/routing_layers.tcl
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

# The guides are made again from the saved placement, in the same way as in the global route stage
global_route -allow_congestion
source $::env(ROUTE_COMMANDS)
route_in_detail $reports/route_drc.rpt $::env(DETAILED_ROUTE_TIME_LIMIT)

# Setup repair on extracted wires
# Hold buffers that the other modes put on scan links from the rate mux's control registers
# into lane_clk registers take these links past their crossing bound in this mode once the
# wires are extracted. Setup repair takes some of them out again, and the routes are mended.
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $reports/route_summary.txt w]
puts $report [slack_line "routed"]
if {[worst_slack -max -corner slow] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion
  route_in_detail $reports/route_drc.rpt $::env(DETAILED_ROUTE_TIME_LIMIT)
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts $report [slack_line "repaired"]
}
set run_time [expr {[clock seconds] - $start}]

# Fresh count of the rule violations on the routed wires
set violations [count_violations $reports/route_drc_check.rpt]
puts $report "detailed route: $violations violations, run time $run_time s"
close $report

write_db $::env(ROUTE_RESULTS)/route.odb
write_def $::env(ROUTE_RESULTS)/route.def
