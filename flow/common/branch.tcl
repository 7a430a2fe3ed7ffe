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

# A balanced tree for a branch whose pins stand in groups at an even pitch, such as the
# lanes' clock pins and the SRAM columns. On the third top, the tree builder gave the
# lanes' core_clk branch seven levels for eight pins and hung lanes 0 and 1 on one leaf
# with 47 fF of wire, so that after routing lane 0 saw core_clk 50 ps after the other
# lanes, and gave the SRAMs' branch eleven levels, which left no room for its lead.
# Here pins within BALANCED_GROUP_WIDTH um of each other in x share a leaf buffer at their
# middle; leaves, in x order, are joined in pairs by a buffer at the middle of the two,
# and those again, up to one top buffer that the branch's net drives. With groups at an
# even pitch, every pin sees the same cells and the same wire lengths.
proc build_balanced_tree {name report} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
  set width [expr {[env_or BALANCED_GROUP_WIDTH 4] * $unit}]
  set net [$block findNet $name]
  set ::balanced_places [dict create]

  # Groups of pins by x
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "branch $name: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins [list $x $y $iterm]
  }
  set groups {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {[llength $groups] > 0 && [lindex $pin 0] - [lindex $groups end end 0] <= $width} {
      lset groups end [concat [lindex $groups end] [list $pin]]
    } else {
      lappend groups [list $pin]
    }
  }
  set count [llength $groups]
  if {$count & ($count - 1)} {
    error "branch $name: $count groups of pins, not a power of two, so the tree cannot be balanced"
  }

  # Leaves
  set level {}
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach pin $group {
      set x [expr {$x + [lindex $pin 0]}]
      set y [expr {$y + [lindex $pin 1]}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    set leaf [balanced_buffer $block $master ${name}_leaf_$index $x $y]
    set leaf_net [odb::dbNet_create $block ${name}_leaf_net_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $group {
      set iterm [lindex $pin 2]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $leaf_net
      $inst setDoNotTouch $kept
    }
    lappend level [list $x $y $leaf]
    incr index
  }

  # Pairs, up to one top buffer
  set depth 0
  while {[llength $level] > 1} {
    incr depth
    set next {}
    for {set i 0} {$i < [llength $level]} {incr i 2} {
      lassign [lindex $level $i] x0 y0 child0
      lassign [lindex $level [expr {$i + 1}]] x1 y1 child1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set node_name ${name}_node_${depth}_[expr {$i / 2}]
      set node [balanced_buffer $block $master $node_name $x $y]
      set node_net [odb::dbNet_create $block ${name}_node_net_${depth}_[expr {$i / 2}]]
      $node_net setSigType CLOCK
      [$node findITerm Y] connect $node_net
      [$child0 findITerm A] connect $node_net
      [$child1 findITerm A] connect $node_net
      lappend next [list $x $y $node]
    }
    set level $next
  }
  [[lindex $level 0 2] findITerm A] connect $net
  detailed_placement

  # How far legalisation moved the buffers from their planned places
  set moved 0.0
  set farthest ""
  dict for {inst_name place} $::balanced_places {
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / $unit}]
    if {$distance > $moved} {
      set moved $distance
      set farthest $inst_name
    }
  }
  puts $report [format "branch %s: balanced tree of %d groups, %d levels of %s, moved by legalisation up to %.2f um (%s)" \
    $name $count [expr {$depth + 1}] [$master getName] $moved $farthest]
}

# A buffer of a balanced tree, placed with its middle at x y (database units). Its output
# net takes another name: Verilog keeps one name space for nets and instances, and
# sign-off, which reads the layout's netlist, annotated no wire on nets that shared a
# buffer's name (fourth top layout).
set ::balanced_places [dict create]
proc balanced_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::balanced_places $name [list $x $y]
  return $inst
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
    if {$name in [env_list BALANCED_BRANCHES]} {
      build_balanced_tree $name $report
    } else {
      build_net_tree $name $::env(CTS_BUFFERS) [env_or BRANCH_MAX_SKEW $::env(CTS_MAX_SKEW)]
    }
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
