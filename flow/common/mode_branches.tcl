# Clock branches built in a mode other than the main one, on the clock tree stage's database.
# The lanes' scan_clk pins get theirs in shift, where scan_clk is a clock.

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
read_db $::env(ROUTE_RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ROUTE_COMMANDS)
source flow/common/branch.tcl
estimate_parasitics -placement
set report [open $::env(ROUTE_REPORTS)/branches_$::env(MODE).txt w]

set registers [tree_figures [tree_sinks $::env(BRANCH_TREE)]]
puts $report [clock_line "registers in $::env(MODE)" $registers]
foreach entry [branch_entries] {
  lassign $entry name pattern source lead modes
  if {$::env(MODE) in [split $modes /]} {
    build_branch $name $pattern $source $lead $registers $report
  }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $report [clock_line "registers in $::env(MODE)" [tree_figures [tree_sinks $::env(BRANCH_TREE)]]]
close $report
puts [exec cat $::env(ROUTE_REPORTS)/branches_$::env(MODE).txt]

write_db $::env(ROUTE_RESULTS)/cts.odb
