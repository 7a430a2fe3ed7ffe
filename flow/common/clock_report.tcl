# Insertion and skew of a clock tree, from the root pin of the tree to the register clock pins

# Register clock pins behind a pin, through the buffers and inverters of the tree and the
# test muxes (AO22)
proc tree_sinks {root} {
  set sinks {}
  set front [list [get_pins $root]]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set net [get_nets -of_objects $driver]
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB|CKINV|AO22)} [get_property [get_property $cell liberty_cell] name]]} {
          lappend next [get_pins -of_objects $cell -filter "direction==output"]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Rising arrival at each sink at the slow corner, midway between its early and late
# arrival as the port budgets count it, from the clock's source at time zero
proc sink_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::env(CLOCK_CORNER) -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc tree_figures {sinks} {
  set count 0
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    incr count
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$count == 0} {
    return [dict create sinks 0 mean 0 min 0 max 0 skew 0]
  }
  return [dict create sinks $count mean [expr {$total / $count}] min $low max $high skew [expr {$high - $low}]]
}

proc clock_line {label figures} {
  return [format "%-24s sinks %5d  insertion mean %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps" $label \
    [dict get $figures sinks] [dict get $figures mean] [dict get $figures min] [dict get $figures max] [dict get $figures skew]]
}

proc tree_lines {channel suffix} {
  foreach entry $::env(CLOCK_TREE_ROOTS) {
    lassign [split $entry :] name root
    puts $channel [clock_line [string trim "$name $suffix"] [tree_figures [tree_sinks $root]]]
  }
}

# Setup at the slow corner and hold at the fast one
proc slack_line {label} {
  return [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}
