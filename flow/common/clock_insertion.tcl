# Clock insertion and skew across the levels, one mode at one corner

set start [clock seconds]
source flow/common/flat_design.tcl
source flow/common/clock_report.tcl
set ::env(CLOCK_CORNER) $corner
set out $::env(MEASURE_DIR)
file mkdir $out

# Arrivals of a list of pins, less an offset, with the pins the timer gives no rising arrival
proc arrivals {pins offset} {
  set times {}
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      error "clock insertion: no rising arrival at [get_full_name $pin] in mode $::mode"
    }
    lappend times [expr {$arrival - $offset}]
  }
  if {[llength $times] == 0} {
    error "clock insertion: no sinks in mode $::mode"
  }
  return $times
}

proc figures {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [dict create sinks [llength $times] mean $mean min $low max $high skew [expr {$high - $low}]]
}

proc verdict {figures key low high} {
  set value [dict get $figures $key]
  if {$value < $low || $value > $high} {
    incr ::misses
    return MISS
  }
  return pass
}

# Arrivals at the register clock pins of a clock, without macros, by level. The SRAMs'
# Liberty models them as registers, and the flat design does not mark them as macros, so
# they are left out by name.
proc register_arrivals {clock} {
  set levels [dict create all {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set time [arrivals [list $pin] 0]
    dict lappend levels all $time
    dict lappend levels [pin_level [get_full_name $pin]] $time
  }
  if {[llength [dict get $levels all]] == 0} {
    error "clock insertion: no registers on $clock in mode $::mode"
  }
  return $levels
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "clock insertion: no clock pin on [get_full_name $cell]"
}

# Register clock pins at the ends of the setup paths from one clock to another
proc crossing_registers {from to} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $path endpoint]]
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

set tolerance $::env(INSERTION_TOLERANCE)
set lane_target $::env(LANE_CLOCK_INSERTION)
set lane_skew $::env(LANE_CLOCK_SKEW)
set core_target $::env(CORE_CLOCK_INSERTION)
set core_skew $::env(CORE_CLOCK_SKEW)
lassign $::env(SRAM_CLOCK_OFFSET) sram_early_low sram_early_high
set judged [expr {$corner eq "slow" && $mode in {func_hi func_lo}}]
set ::misses 0
set name clocks_${mode}_$corner
set report [open $out/$name.txt w]
puts $report "mode $mode, corner $corner (ps; insertion midway between early and late arrival)"

# lane_clk of each lane, counted from the lane's clock pin
if {$mode ne "shift"} {
  set rate [expr {$mode eq "func_hi" ? "hi" : "lo"}]
  set all_lanes {}
  foreach instance $lane_instances {
    set pin_arrival [sink_arrival [get_pins $instance/lane_${rate}_clk]]
    if {$pin_arrival eq ""} {
      error "clock insertion: no arrival at $instance/lane_${rate}_clk"
    }
    set root [get_pins $instance/$::env(LANE_CLOCK_ROOT)]
    if {[get_nets -quiet -of_objects $root] eq ""} {
      error "clock insertion: the lane_clk root $instance/$::env(LANE_CLOCK_ROOT) drives no net"
    }
    set times [arrivals [tree_sinks $root] $pin_arrival]
    set lane [figures $times]
    set all_lanes [concat $all_lanes $times]
    set line [clock_line "lane_clk $instance" $lane]
    if {$judged} {
      append line "  mean [verdict $lane mean [expr {$lane_target - $tolerance}] [expr {$lane_target + $tolerance}]]"
      append line "  skew [verdict $lane skew 0 $lane_skew]"
    }
    puts $report $line
  }
  puts $report [clock_line "lane_clk, all lanes" [figures $all_lanes]]

  # core_clk over the top and every lane, and the SRAM clock pins apart
  set registers [register_arrivals core_clk]
  set core [figures [dict get $registers all]]
  set line [clock_line "core_clk, all registers" $core]
  if {$judged} {
    append line "  mean [verdict $core mean [expr {$core_target - $tolerance}] [expr {$core_target + $tolerance}]]"
    append line "  skew [verdict $core skew 0 $core_skew]"
  }
  puts $report $line
  foreach part [concat top $lane_instances] {
    if {![dict exists $registers $part]} {
      error "clock insertion: no core_clk registers in $part"
    }
    puts $report [clock_line "core_clk $part" [figures [dict get $registers $part]]]
  }
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  set sram [figures [arrivals $sram_pins 0]]
  set offset [expr {[dict get $sram mean] - [dict get $core mean]}]
  set line [format "%s  offset %6.1f ps" [clock_line "core_clk SRAM clock pins" $sram] $offset]
  if {$judged} {
    if {-$offset < $sram_early_low || -$offset > $sram_early_high} {
      incr ::misses
      append line "  MISS"
    } else {
      append line "  pass"
    }
  }
  puts $report $line

  # cfg_clk against core_clk where their registers meet
  set cfg_side [figures [arrivals [crossing_registers core_clk cfg_clk] 0]]
  set core_side [figures [arrivals [crossing_registers cfg_clk core_clk] 0]]
  puts $report [clock_line "cfg_clk interface" $cfg_side]
  puts $report [clock_line "core_clk interface" $core_side]
  puts $report [format "cfg_clk against core_clk at the interface: %.1f ps" [expr {[dict get $cfg_side mean] - [dict get $core_side mean]}]]
} else {
  set registers [register_arrivals scan_clk]
  puts $report [clock_line "scan_clk, all registers" [figures [dict get $registers all]]]
  foreach part [concat top $lane_instances] {
    if {![dict exists $registers $part]} {
      error "clock insertion: no scan_clk registers in $part"
    }
    puts $report [clock_line "scan_clk $part" [figures [dict get $registers $part]]]
  }
}

puts $report "targets missed: $::misses"
puts $report "run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $out/$name.txt]
