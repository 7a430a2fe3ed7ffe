# Pin rows: ports in a given order, spread evenly along one edge and
# alternating between two layers so that neighbours sit on different tracks

# Ports whose name, without its bit index, matches the pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    if {[string match $pattern $base] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} {
    set index_a -1
  }
  if {$index_b eq ""} {
    set index_b -1
  }
  return [expr {$index_a - $index_b}]
}

# Places the ports from x0 to x1 (south or north) or y0 to y1 (west or east), in microns.
# An empty name leaves its slot free, which spaces out clocks from data.
proc place_pin_row {ports edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $ports]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$port eq ""} {
      continue
    }
    switch $edge {
      south {set location [list $along [expr {double([$die yMin]) / $unit}]]}
      north {set location [list $along [expr {double([$die yMax]) / $unit}]]}
      west {set location [list [expr {double([$die xMin]) / $unit}] $along]}
      east {set location [list [expr {double([$die xMax]) / $unit}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc check_pins_placed {} {
  set faults 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [[lindex [$bterm getBPins] 0] getBoxes]] == 0} {
      puts "Pin [$bterm getName] is not placed"
      incr faults
    }
  }
  return $faults
}
