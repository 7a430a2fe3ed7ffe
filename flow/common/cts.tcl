# Clock tree, delay chain and timing repair after the tree

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
read_db $::env(ROUTE_RESULTS)/placed.odb
set mode_sdc $::env(SDC_DIR)/$::env(REPAIR_MODE).sdc
read_sdc $mode_sdc
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

# Clock pins of a branch leave their nets while the tree is built
source flow/common/branch.tcl
detach_branch_pins

# Tree
# The tree gets no non-default rule, because repair_timing on such a tree can stop with ODB-0445
source $::env(ROUTE_COMMANDS)
estimate_parasitics -placement
build_clock_tree $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock port whose few sinks got no tree, or that is held in this mode, still needs a
# strong buffer between it and them
foreach port_name [env_list CLOCK_PORT_BUFFERS] {
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -net [get_nets -of_objects [get_ports $port_name]] \
    -buffer_name ${port_name}_buffer -net_name ${port_name}_buffered
}
estimate_parasitics -placement

# Repeaters on long wires that the tree builder leaves bare, such as scan_clk's way to
# core_clk's test mux, which the builder places by the core_clk pin: without them the
# wire is slow at every corner, and the balance that the chains set at the slow one
# breaks at the fast one. Each repeater goes in front of the last, from the load back.
foreach pin_name [env_list REPEATED_CLOCK_PINS] {
  repeat_wire $pin_name
}
if {[llength [env_list REPEATED_CLOCK_PINS]] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
protect_clock_wires

set report [open $reports/cts_clocks.txt w]
tree_lines $report "tree"

# Delay chains
source flow/common/delay_chain.tcl
foreach entry $::env(DELAY_CHAINS) {
  lassign [split $entry ,] root_pin tree_pin insertion
  puts $report [delay_chain $root_pin $tree_pin $insertion]
}
detailed_placement
estimate_parasitics -placement
tree_lines $report "with chain"

# Branches of this mode, against the register mean of the main tree
if {[llength [branch_entries]] > 0} {
  set registers [tree_figures [tree_sinks $::env(BRANCH_TREE)]]
  foreach entry [branch_entries] {
    lassign $entry name pattern source lead modes
    if {$::env(REPAIR_MODE) in [split $modes /]} {
      build_branch $name $pattern $source $lead $registers $report
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets after the tree
# The mode's constraints are read again, so that the port delays count from the mean
# arrival at the port registers of the built tree.
set ::clock_tree_built 1
read_sdc $mode_sdc
estimate_parasitics -placement
puts $report [slack_line "before repair"]

# Setup at the slow corner, then hold at the fast one
# The clock muxes and the delay chains keep their cells
set_dont_touch [get_cells -quiet [concat $::env(CLOCK_CELLS) clock_delay*]]
hold_port_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# A level with scene repair mends hold in the session of every mode that follows
if {[env_list SCENE_REPAIR_MODES] eq ""} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

tree_lines $report "repaired"
puts $report [slack_line "after repair"]
puts $report "run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/cts_clocks.txt]
report_design_area

write_db $::env(ROUTE_RESULTS)/cts.odb
write_def $::env(ROUTE_RESULTS)/cts.def
