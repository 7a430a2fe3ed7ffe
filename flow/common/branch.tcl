# Clock branches: clock pins that must see a tree a set time before its registers leave
# the tree builder's balancing and get a branch of their own. The SRAMs take one from the
# root of core_clk's tree, 70 ps ahead of its registers (DR-7). The lanes' core_clk and
# scan_clk pins take one from their ports, ahead of the top's registers by the lane's
# own insertion behind the pin, so that the lanes' flops meet the top's. In shift, the
# cfg_clk test mux takes scan_clk through one too, to meet core_clk's longer way from
# the port. Each branch gets a root buffer, a tree of its own and a delay chain up to
# its target, counted at the registers behind its pins.

source flow/common/delay_chain.tcl

# Each entry: name, pin pattern, source (a pin or a port), lead in ps and the modes
# (joined by /) in whose session the branch is built
proc branch_entries {} {
  return [lmap entry [env_list CLOCK_BRANCHES] {split $entry ,}]
}

proc branch_pins {pattern} {
  return [lmap pin [get_pins -quiet $pattern] {get_full_name $pin}]
}

proc detach_branch_pins {} {
  set block [ord::get_db_block]
  foreach entry [branch_entries] {
    foreach name [branch_pins [lindex $entry 1]] {
      [$block findITerm $name] disconnect
    }
  }
}

# Repeaters on the wire to a load pin, every CLOCK_REPEATER_SPACING um on the way from its
# driver (or port), each in front of the last from the load back
proc repeat_wire {pin_name} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set load [get_pins $pin_name]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"] 0]
  if {$driver ne ""} {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] driver_x driver_y
  } else {
    set box [[lindex [[[$block findNet [get_full_name [get_nets -of_objects $load]]] getBTerms] 0] getBBox]
    set driver_x [$box xMin]
    set driver_y [$box yMin]
  }
  set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $unit}]
  set count [expr {int($length / $::env(CLOCK_REPEATER_SPACING))}]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i - 1) / $count}]
    set x [expr {($load_x + $fraction * ($driver_x - $load_x)) / $unit}]
    set y [expr {($load_y + $fraction * ($driver_y - $load_y)) / $unit}]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $load -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater
    set load [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]] -filter "direction==input"]
  }
  puts "Repeaters: $count on ${length} um to $pin_name"
  return $count
}

proc build_branch {name pattern source lead registers report} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set target [expr {[dict get $registers mean] - $lead}]

  # Root buffer beside the source
  if {[llength [get_ports -quiet $source]] > 0} {
    set bterm [$block findBTerm $source]
    set source_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $unit), [$core xMax] - 2 * $unit)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $unit), [$core yMax] - 2 * $unit)}]
  } else {
    set pin [get_pins $source]
    set source_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BRANCH_BUFFER)] ${name}_root]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  # A held source net takes the root all the same
  set kept [$source_net isDoNotTouch]
  $source_net setDoNotTouch 0
  [$root findITerm A] connect $source_net
  $source_net setDoNotTouch $kept
  [$root findITerm Y] connect $net
  foreach pin_name [branch_pins $pattern] {
    set iterm [$block findITerm $pin_name]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  detailed_placement

  # Its own tree where it has several pins, then the chain
  estimate_parasitics -placement
  if {[llength [branch_pins $pattern]] > 1} {
    build_net_tree $name $::env(CTS_BUFFERS) [env_or BRANCH_MAX_SKEW $::env(CTS_MAX_SKEW)]
    # The tree's first buffer sits among its pins, which can lie far from the root: that
    # wire gets repeaters, as the delay chain will drive it
    set first [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"]
    if {[llength $first] == 1 && [info exists ::env(CLOCK_REPEATER_SPACING)]
        && ![[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $first]]] isDoNotTouch]} {
      if {[repeat_wire [get_full_name $first]] > 0} {
        detailed_placement
      }
    }
  }

  # The delay chain's small cells stand at the root and would drive the wire to the tree
  # themselves: on the first global routes of the third top, the lanes' scan_clk branch had
  # a BUFx2 on 42 fF with 278 ps of slew, 200 ps late. A strong buffer behind the chain
  # drives that wire instead.
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -net [get_nets -of_objects [get_pins ${name}_root/Y]] \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name clock_repeater -net_name clock_repeater
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tree [tree_figures [tree_sinks ${name}_root/Y]]
  if {[dict get $tree sinks] == 0} {
    error "branch $name: none of its pins is timed as a clock sink"
  }
  puts $report [format "branch %s: target %.1f ps, %.1f ps ahead of the register mean %.1f ps" \
    $name $target $lead [dict get $registers mean]]
  puts $report [clock_line "$name tree" $tree]
  puts $report [delay_chain ${name}_root/Y ${name}_root/Y $target]
  estimate_parasitics -placement
  puts $report [clock_line $name [tree_figures [tree_sinks ${name}_root/Y]]]
}

# A clock that a mode holds constant is a plain net to that mode's repair, which buffered
# the repeated wire from scan_clk to core_clk's test mux for length and slew and moved the
# top's registers in shift from 776 ps after the tree to 1,165 ps after routing, while
# the lanes' scan_clk branch kept its time. The buffers and nets from each port in
# PROTECTED_CLOCK_PORTS up to the first cell that is not a buffer or inverter (the test
# muxes, the lanes' pins) are therefore held as they are built, before the branches of
# other modes hang on the port.
proc protect_clock_wires {} {
  set block [ord::get_db_block]
  set nets 0
  set cells 0
  foreach port_name [env_list PROTECTED_CLOCK_PORTS] {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "protect_clock_wires: no port $port_name"
    }
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      $net setDoNotTouch 1
      incr nets
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} continue
        $inst setDoNotTouch 1
        incr cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend todo [$out getNet] }
        }
      }
    }
  }
  puts "Protected clock wires: $nets nets, $cells buffers from [env_list PROTECTED_CLOCK_PORTS]"
}
