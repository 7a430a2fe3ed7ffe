# Clock trees and slack of one mode on a stage's database, setup at the slow corner and hold at the fast one

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $::env(ROUTE_RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set_route_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics as far as the stage has wires
if {$stage eq "route"} {
  source $::env(ROUTE_COMMANDS)
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$stage eq "global_route"} {
  source flow/common/routing_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(ROUTE_REPORTS)/${stage}_$mode.txt w]
puts $report "$stage, mode $mode"
tree_lines $report ""
puts $report [slack_line "slack"]
close $report
puts [exec cat $::env(ROUTE_REPORTS)/${stage}_$mode.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end > $::env(ROUTE_REPORTS)/${stage}_${mode}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end > $::env(ROUTE_REPORTS)/${stage}_${mode}_hold.txt
report_checks -path_delay max -corner slow >> $::env(ROUTE_REPORTS)/${stage}_${mode}_setup.txt
report_checks -path_delay min -corner fast >> $::env(ROUTE_REPORTS)/${stage}_${mode}_hold.txt
