# Placed timing of one mode at the slow corner, on wires estimated from placement

source flow/common/views.tcl
source flow/common/checks.tcl
read_views
read_db $::env(RESULTS)/placed.odb
set mode $::env(MODE)
set unmatched [read_sdc_counted $::env(SDC_DIR)/$mode.sdc]
set_wire_values
estimate_parasitics -placement

set reports $::env(RESULTS)/reports
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr failing
}

# Worst paths with their depth in cells. A second table leaves out the scan ports and
# scan inputs, whose paths carry data only in shift.
proc path_row {path} {
  set cells {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [format "%-10.1f %-6d %-60s %-60s" [expr {[$path slack] * 1e12}] [llength [lsort -unique $cells]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

proc is_scan_path {path} {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  return [expr {[string match *scan_in* $start] || [string match *scan_out* $start] ||
                [string match *scan_in* $end] || [string match *scan_out* $end] || [string match */SI $end]}]
}

# Paths that start or end at a port or at a pin of a hardened block carry budgets set
# outside the level, so a third table holds the level's own register paths
proc is_boundary_path {path} {
  foreach object [list [$path startpoint] [$path endpoint]] {
    if {[get_property $object is_port]} {
      return 1
    }
    set ref [get_property [get_cells -of_objects $object] ref_name]
    if {[lsearch -exact [env_list HARD_BLOCKS] $ref] >= 0} {
      return 1
    }
  }
  return 0
}

set header [format "%-10s %-6s %-60s %-60s" slack cells start end]
set all [open $reports/timing_${mode}_paths.txt w]
set function [open $reports/timing_${mode}_function_paths.txt w]
set internal [open $reports/timing_${mode}_internal_paths.txt w]
puts $all $header
puts $function $header
puts $internal $header
set listed 0
set function_listed 0
set internal_listed 0
set function_wns ""
set internal_wns ""
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  if {$listed < 30} {
    puts $all [path_row $path]
    incr listed
  }
  if {![is_scan_path $path]} {
    if {$function_wns eq ""} {
      set function_wns [expr {[$path slack] * 1e12}]
    }
    if {$function_listed < 30} {
      puts $function [path_row $path]
      incr function_listed
    }
    if {![is_boundary_path $path]} {
      if {$internal_wns eq ""} {
        set internal_wns [expr {[$path slack] * 1e12}]
      }
      if {$internal_listed < 30} {
        puts $internal [path_row $path]
        incr internal_listed
      }
    }
  }
  if {$listed >= 30 && $function_listed >= 30 && $internal_listed >= 30} {
    break
  }
}
close $all
close $function
close $internal

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/timing_${mode}_worst.txt
report_clock_min_period > $reports/timing_${mode}_period.txt

set summary [open $reports/timing_${mode}_summary.txt w]
proc slack_text {value} {
  return [expr {$value eq "" ? "none" : [format "%.1f ps" $value]}]
}
puts $summary [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d unmatched constraints; without scan paths WNS %s; register to register WNS %s" \
  $::env(DESIGN_NAME) $mode $wns $tns $failing $unmatched [slack_text $function_wns] [slack_text $internal_wns]]
close $summary
puts [exec cat $reports/timing_${mode}_summary.txt]
exec cat $reports/timing_${mode}_paths.txt >@ stdout
exec cat $reports/timing_${mode}_function_paths.txt >@ stdout
exec cat $reports/timing_${mode}_internal_paths.txt >@ stdout
