# Hold repair in one more mode, on the database of the clock tree or global route stage

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
set stage $::env(STAGE)
read_db $::env(ROUTE_RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/routing_layers.tcl
if {$stage eq "global_route"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

puts [slack_line "$::env(MODE) before"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
if {$stage eq "global_route"} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [slack_line "$::env(MODE) after"]

write_db $::env(ROUTE_RESULTS)/$stage.odb
write_def $::env(ROUTE_RESULTS)/$stage.def
