# Setup at the slow corner and hold at the fast one, with the worst paths and the hold inside each lane

set start [clock seconds]
source flow/common/flat_design.tcl
set out $::env(MEASURE_DIR)
file mkdir $out

proc ps {value} {
  return [format "%.1f" $value]
}

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set from [pin_level $start]
  set to [pin_level $end]
  set kind [expr {$from eq $to ? $from : "$from>$to"}]
  return [format "%9s ps  %-22s %s -> %s" [ps [get_property $path slack]] $kind $start $end]
}

# Worst path of each of the worst endpoints, with the levels it runs between
proc worst_paths {channel delay count} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat timing: no $delay paths in mode $::mode"
  }
  foreach path $paths {
    puts $channel [path_line $path]
  }
}

proc register_cells {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match "$prefix*" [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set name ${level}_${mode}_${corner}
set summary [open $out/$name.txt w]
set paths [open $out/${name}_paths.txt w]
if {$corner eq "slow"} {
  set delay max
  set check setup
} else {
  set delay min
  set check hold
}
set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
if {abs($wns) > 1e6} {
  error "flat timing: no $check slack in mode $mode"
}
puts $summary "$level $mode $corner $check WNS [ps $wns] ps TNS [ps $tns] ps"

# Worst paths
puts $paths "$level, mode $mode, corner $corner: worst $check endpoints (slack, levels, start -> end)"
worst_paths $paths $delay 30
puts $paths ""
close $paths
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $out/${name}_paths.txt

# Hold on register paths inside each lane instance, against the same paths in the lane alone
if {$corner eq "fast"} {
  if {$level eq "lane"} {
    set groups [list lane ""]
  } else {
    set reference [open [input_file LANE_REFERENCE]]
    set alone ""
    regexp -line {^inside lane hold (\S+) ps} [read $reference] -> alone
    close $reference
    if {![string is double -strict $alone]} {
      error "flat timing: no hold inside the lane in $::env(LANE_REFERENCE)"
    }
    set groups {}
    foreach instance $lane_instances {
      lappend groups $instance $instance/
    }
  }
  foreach {label prefix} $groups {
    set cells [register_cells $prefix]
    if {[llength $cells] == 0} {
      error "flat timing: no registers in $label"
    }
    set inside [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {[llength $inside] == 0} {
      error "flat timing: no register paths inside $label"
    }
    set path [lindex $inside 0]
    set slack [get_property $path slack]
    set line [format "inside %s hold %s ps" $label [ps $slack]]
    if {$level eq "top"} {
      append line [format " (lane alone %s ps, %+.1f ps)" [ps $alone] [expr {$slack - $alone}]]
    }
    puts $summary "$line [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}
puts $summary "run time [expr {[clock seconds] - $start}] s"
close $summary
puts [exec cat $out/$name.txt]
