# Clock tree, delay chain and timing repair after the tree

source flow/common/corners.tcl
source flow/common/clock_report.tcl
read_corner_views
read_db $::env(ROUTE_RESULTS)/placed.odb
set mode_sdc $::env(SDC_DIR)/$::env(REPAIR_MODE).sdc
read_sdc $mode_sdc
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
# Hold repair may use the kit's delay cells, which the platform's list bars
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

# Clock pins of an early branch leave their nets while the tree is built
set early_branch_pins {}
foreach pattern [env_list EARLY_BRANCH_PINS] {
  foreach pin [get_pins -quiet $pattern] {
    set name [get_full_name $pin]
    set iterm [[ord::get_db_block] findITerm $name]
    lappend early_branch_pins $name
    $iterm disconnect
  }
}

# Tree
# The tree gets no non-default rule, because repair_timing on such a tree can stop with ODB-0445
source $::env(ROUTE_COMMANDS)
estimate_parasitics -placement
build_clock_tree $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $reports/cts_clocks.txt w]
tree_lines $report "tree"

# Delay chains
# One cell is put in first to learn its delay here, and the rest of the chain follows from it
proc delay_chain {root_pin tree_pin insertion} {
  set chain_root [get_pins $root_pin]
  set chain_sinks [tree_sinks $tree_pin]
  set before [dict get [tree_figures $chain_sinks] mean]
  set target [expr {$insertion + $::env(DELAY_CHAIN_ALLOWANCE)}]
  set cells 0
  if {$before < $target} {
    set block [ord::get_db_block]
    set root_inst [$block findInst [get_full_name [get_cells -of_objects $chain_root]]]
    lassign [$root_inst getLocation] x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell $::env(DELAY_CHAIN_CELL) -net [get_nets -of_objects $chain_root] \
      -location $location -buffer_name clock_delay -net_name clock_delay
    incr cells
    estimate_parasitics -placement
    set step [expr {[dict get [tree_figures $chain_sinks] mean] - $before}]
    set more [expr {max(0, int(floor(0.8 * ($target - $before) / $step)) - 1)}]
    for {set i 0} {$i < $more} {incr i} {
      insert_buffer -buffer_cell $::env(DELAY_CHAIN_CELL) -net [get_nets -of_objects $chain_root] \
        -location $location -buffer_name clock_delay -net_name clock_delay
      incr cells
    }
    # The last cells go in one at a time, up to half a step short of the target
    estimate_parasitics -placement
    set mean [dict get [tree_figures $chain_sinks] mean]
    while {$mean < $target - $step / 2 && $cells < 100} {
      insert_buffer -buffer_cell $::env(DELAY_CHAIN_CELL) -net [get_nets -of_objects $chain_root] \
        -location $location -buffer_name clock_delay -net_name clock_delay
      incr cells
      estimate_parasitics -placement
      set mean [dict get [tree_figures $chain_sinks] mean]
    }
  }
  return [format "delay chain at %s: %d x %s, mean insertion %.1f ps before it" $root_pin $cells $::env(DELAY_CHAIN_CELL) $before]
}

foreach entry $::env(DELAY_CHAINS) {
  lassign [split $entry ,] root_pin tree_pin insertion
  puts $report [delay_chain $root_pin $tree_pin $insertion]
}
detailed_placement
estimate_parasitics -placement
tree_lines $report "with chain"

# Early branch
if {[llength $early_branch_pins] > 0} {
  source flow/common/early_branch.tcl
  build_early_branch $early_branch_pins $report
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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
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
