# Setup and hold repair with every mode at both corners in one session, on the database
# of the clock tree or global route stage

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_scene_libs
set stage $::env(STAGE)
read_db $::env(ROUTE_RESULTS)/$stage.odb
set ::clock_tree_built 1
set scenes [define_mode_scenes $::env(SCENE_REPAIR_MODES)]
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/routing_layers.tcl
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

if {$stage eq "global_route"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
set report [open $reports/${stage}_scenes.txt w]
puts $report [scene_lines "before" $scenes]

# The clock muxes and the delay chains keep their cells
set_dont_touch [get_cells -quiet [concat $::env(CLOCK_CELLS) clock_delay*]]
hold_port_nets

# Setup first, so that hold repair starts from the paths that it must not make late
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The kit's delay cells serve hold repair alone. They stay barred for setup and slew, where
# they were once taken as rebuffers.
set delay_cells [get_lib_cells -quiet [env_or HOLD_DELAY_CELLS ""]]
if {[llength $delay_cells] > 0} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
if {[llength $delay_cells] > 0} {
  set_dont_use $delay_cells
}

detailed_placement
check_placement -verbose
global_connect
if {$stage eq "global_route"} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts $report [scene_lines "after" $scenes]
puts $report "run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/${stage}_scenes.txt]
report_design_area

write_db $::env(ROUTE_RESULTS)/$stage.odb
write_def $::env(ROUTE_RESULTS)/$stage.def
