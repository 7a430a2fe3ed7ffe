# Global route and repair on its wires

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
read_db $::env(ROUTE_RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(REPAIR_MODE).sdc
set_propagated_clock [all_clocks]
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/routing_layers.tcl
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

# Route
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set report [open $reports/global_route_summary.txt w]
puts $report [slack_line "global route"]

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
# A margin on slew and load leaves room for the detailed routes, which run longer than the
# global ones (REPAIR_SLEW_MARGIN and REPAIR_CAP_MARGIN in percent, the tool's own by default)
set margins {}
foreach {option name} {-slew_margin REPAIR_SLEW_MARGIN -cap_margin REPAIR_CAP_MARGIN} {
  if {[env_or $name ""] ne ""} {
    lappend margins $option $::env($name)
  }
}
repair_design {*}$margins
# A level with scene repair mends setup and hold in the session of every mode that follows
if {[env_list SCENE_REPAIR_MODES] eq ""} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing

tree_lines $report ""
puts $report [slack_line "repaired"]
puts $report "run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/global_route_summary.txt]
report_design_area

write_guides $::env(ROUTE_RESULTS)/global_route.guide
write_db $::env(ROUTE_RESULTS)/global_route.odb
write_def $::env(ROUTE_RESULTS)/global_route.def
