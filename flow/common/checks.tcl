# Flow checks. Each proc prints its faults and returns their number, and the stage
# that calls them exits non-zero if any is found.

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set allowed [env_list MACRO_ORIENTATIONS]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "Macro $name: not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name: outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "Macro $name: off the manufacturing grid"
      incr faults
    }
    if {[llength $allowed] > 0 && [lsearch -exact $allowed [$inst getOrient]] < 0} {
      puts "Macro $name: orientation [$inst getOrient]"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr faults
      }
    }
  }
  puts "Macro check: [llength $macros] macros, $faults faults"
  return $faults
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
      puts "Supply: [$net getName]: $message"
      incr faults
    }
  }
  puts "Supply check: $faults faults"
  return $faults
}

# Reads an SDC with every object query counted, so that a constraint whose
# objects match nothing is a fault rather than a warning.
proc read_sdc_counted {file} {
  set ::unmatched_queries {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query counted_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [counted_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $file
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename counted_$query $query
  }
  foreach query $::unmatched_queries {
    puts "Constraint matches nothing: $query"
  }
  return [llength $::unmatched_queries]
}

# Unconstrained endpoints fail the stage. check_setup also lists endpoints that are
# timed only by a set_max_delay from an unclocked port (the reset and acknowledge
# synchronizers) or, at the top, block pins that some clock of the block's view does not
# reach in this mode, so each listed endpoint with a timed path is taken as constrained.
# Unclocked pins, loops and the rest of check_setup are printed for the record.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock
  set others [sta::redirect_string_end]
  puts $others
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set faults 0
  set timed {}
  foreach line [split $report "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
    }
    set found 0
    foreach path [find_timing_paths -to $objects -path_delay max] {
      if {abs([$path slack]) < 1.0} {
        set found 1
      }
    }
    if {$found} {
      lappend timed $name
    } else {
      puts "Unconstrained endpoint: $name"
      incr faults
    }
  }
  if {[llength $timed] > 0} {
    puts "Listed by check_setup but timed: [llength $timed], such as [lrange $timed 0 4]"
  }
  puts "Constraint check: $faults unconstrained endpoints"
  return $faults
}
