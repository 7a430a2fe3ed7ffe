# Delay chain behind a clock root pin, up to a mean insertion at the tree's registers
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
    set more [expr {max(0, int(floor(0.5 * ($target - $before) / $step)) - 1)}]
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

