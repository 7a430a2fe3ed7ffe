# ECO on the routed database: repair on extracted wires, then place and route what changed.
# A session repairs one mode, or every mode at both corners together where MODE is "all".
# The first session reads the routed stage's database, the next ones the ECO's own.

source flow/common/corners.tcl
source flow/common/clock_report.tcl
set mode $::env(MODE)
set source $::env(ECO_SOURCE)
set ::clock_tree_built 1
if {$mode eq "all"} {
  read_scene_libs
  read_db $::env(ROUTE_RESULTS)/$source.odb
  set scenes [define_mode_scenes $::env(MODES)]
} else {
  read_corner_views
  read_db $::env(ROUTE_RESULTS)/$source.odb
  read_sdc $::env(SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_route_wire_values
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/routing_layers.tcl
source $::env(ROUTE_COMMANDS)
set reports $::env(ROUTE_REPORTS)
set start [clock seconds]

proc eco_slack {label} {
  set limits [format "%s: %d pins over the slew limit, %d over the load limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {$::mode eq "all"} {
    return "[scene_lines $label $::scenes]\n$limits"
  }
  return "[slack_line $label]\n$limits"
}

set report [open $reports/eco_$mode.txt w]
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
puts $report "eco, mode $mode, from $source.odb"
puts $report [eco_slack "routed"]

# Buffer chains on failing setup paths, in a session of one mode after the session of every
# mode. Repair can string a net with repair buffers that no later round takes out: on the
# eighth top, 24 of them, from an SRAM's read data to the line buffer, held one endpoint
# 84 ps short through every round. The repair buffers on the worst failing paths are
# removed, so that the rounds below buffer those nets afresh.
if {$mode ne "all"} {
  set chain_buffers {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [regexp {^(rebuffer|load_slew|max_length|split)} [get_full_name $cell]]
          && [string match BUF* [get_property $cell ref_name]]} {
        lappend chain_buffers [get_full_name $cell]
      }
    }
  }
  set chain_buffers [lsort -unique $chain_buffers]
  puts $report "repair buffers removed from failing setup paths: [llength $chain_buffers]"
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
  }
}

# Repair on the extracted wires in rounds, each placed, routed and extracted again, and
# kept only where it gains. Slew and load are repaired in the main mode or in the session
# of every mode, setup and hold in each. The margins on slew and load are small here: on
# the first routed top, 20% put 3,190 repeaters on routed wires and cost 45 ps of setup in
# one round.
set design [expr {$mode in [list $::env(REPAIR_MODE) all]}]
repair_on_routes $::env(PLATFORM_DIR)/rcx_patterns.rules $design \
  $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) [env_or ECO_SLEW_MARGIN 5] [env_or ECO_CAP_MARGIN 5] \
  $::env(DETAILED_ROUTE_TIME_LIMIT) [env_or ECO_ROUNDS 3]
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
# Detoured routes that the repair rounds leave over the slew limit are routed again near
# their span
source flow/common/slow_routes.tcl
set shortened [shorten_slow_routes $reports/eco_${mode}_lengths_drc.rpt $::env(DETAILED_ROUTE_TIME_LIMIT)]
puts $report "routed again near their span, for slew: $shortened nets"
if {$shortened > 0} {
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
}
puts $report [eco_slack "after eco"]
set violations [count_violations $reports/eco_${mode}_drc_check.rpt]
puts $report "detailed route: $violations violations, run time [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $reports/eco_$mode.txt]
if {$violations > 0} {
  error "the ECO left $violations routing violations, see $reports/eco_${mode}_drc_check.rpt"
}

write_db $::env(ROUTE_RESULTS)/eco.odb
write_def $::env(ROUTE_RESULTS)/eco.def
