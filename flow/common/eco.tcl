# ECO on the routed database, one mode a session: repair on extracted wires, then place and
# route what changed. The first mode reads the routed stage's database, the next ones the
# ECO's own.

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
set mode $::env(MODE)
set source $::env(ECO_SOURCE)
read_db $::env(ROUTE_RESULTS)/$source.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/routing_layers.tcl
source $::env(ROUTE_COMMANDS)
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

set report [open $reports/eco_$mode.txt w]
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
puts $report "eco, mode $mode, from $source.odb"
puts $report [slack_line "routed"]

# Repair on the extracted wires in rounds, each placed, routed and extracted again, and
# kept only where it gains. Slew and load are repaired in the main mode, setup and hold in
# each. The margins on slew and load are small here: on the first routed top, 20% put
# 3,190 repeaters on routed wires and cost 45 ps of setup in one round.
set design [expr {$mode eq $::env(REPAIR_MODE)}]
repair_on_routes $::env(PLATFORM_DIR)/rcx_patterns.rules $design \
  $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) [env_or ECO_SLEW_MARGIN 5] [env_or ECO_CAP_MARGIN 5] \
  $::env(DETAILED_ROUTE_TIME_LIMIT) [env_or ECO_ROUNDS 3]
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
puts $report [slack_line "after eco"]
set violations [count_violations $reports/eco_${mode}_drc_check.rpt]
puts $report "detailed route: $violations violations, run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/eco_$mode.txt]
if {$violations > 0} {
  error "the ECO left $violations routing violations, see $reports/eco_${mode}_drc_check.rpt"
}

write_db $::env(ROUTE_RESULTS)/eco.odb
write_def $::env(ROUTE_RESULTS)/eco.def
