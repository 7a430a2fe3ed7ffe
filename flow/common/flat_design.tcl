# The top linked to every lane instance's own netlist and parasitics, or the lane alone, in one
# mode at one corner

source flow/common/views.tcl

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat design: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "flat design: $name $::env($name) is missing"
  }
  return $::env($name)
}

# Level a pin belongs to: the top, or the lane instance that holds it
proc pin_level {name} {
  foreach instance $::lane_instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return $::level
}

# Drivers with loads but no parasitics, counted among the levels that have a SPEF
proc unannotated_drivers {levels} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    error "flat design: parasitic annotation report not understood"
  }
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "flat design: unannotated driver $name not found"
    }
    if {[pin_level $name] ni $levels} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      incr count
    }
  }
  return $count
}

set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set level $::env(LEVEL)
set lane_netlist [input_file LANE_NETLIST]
set lane_spef [input_file LANE_SPEF]
set lane_instances $::env(LANE_INSTANCES)

# Netlists: no lane abstract is read, so every lane instance links to the lane's own netlist
array unset ::env ADDITIONAL_*
define_corners $corner
read_views
read_verilog $lane_netlist
if {$level eq "top"} {
  set top_netlist [input_file TOP_NETLIST]
  read_verilog $top_netlist
  link_design -hier mlp_top
  set sdc_file constraints/top/$mode.sdc
} else {
  link_design mlp_lane
  set lane_instances {}
  set sdc_file constraints/lane/$mode.sdc
}
if {![file readable $sdc_file]} {
  error "flat design: $sdc_file is missing"
}

# Parasitics. TOP_SPEF=none times the top's own wires as ideal, for netlists that are only placed.
set annotated $lane_instances
if {$level eq "top"} {
  if {$::env(TOP_SPEF) ne "none"} {
    set top_spef [input_file TOP_SPEF]
    read_spef $top_spef
    lappend annotated top
  }
  foreach instance $lane_instances {
    read_spef -path $instance $lane_spef
  }
} else {
  read_spef $lane_spef
  set annotated lane
}

# The constraints take the corner as sign-off names it, for the PHY's clock at the top
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
# Output hold counts from the reference register's early arrival, as in sign-off
if {[env_or OUTPUT_HOLD_REFERENCE ""] ne ""} {
  source $::env(OUTPUT_HOLD_REFERENCE)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SDC's output loads come after the parasitics, and are timed only once these are read again
if {$level eq "top" && $::env(TOP_SPEF) ne "none"} {
  read_spef $top_spef
} elseif {$level eq "lane"} {
  read_spef $lane_spef
}

# Crossings inside the lanes
# The top's constraints see each lane as its views, so they carry none of the lane's own
# crossing bounds. Each lane's PHY clock and core_clk get them here as the lane's own
# constraints give them: the shorter period, without clock latency, and no hold check, and
# half a lane_hi period from QUIET_WINDOW to its synchronizer. The lo side's reset into the
# PHY rate output is bounded without hold, as in the lane.
if {$level eq "top" && $mode ne "shift"} {
  set rate [expr {$mode eq "func_hi" ? "hi" : "lo"}]
  foreach instance $lane_instances {
    regexp {(\d+)$} $instance -> lane
    set lane_clock [get_clocks lane_${rate}_$lane]
    set bound [expr {min([get_property $lane_clock period], [get_property [get_clocks core_clk] period])}]
    set_max_delay -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk] $bound
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock $bound
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
    set quiet_window_bits [get_cells "$instance/u_registers.quiet_window\[*\]*"]
    set quiet_window_first [get_pins "$instance/u_quiet_window.u_window_sync.first_stage\[*\]*/D"]
    if {[llength $quiet_window_bits] != 16 || [llength $quiet_window_first] != 16} {
      error "flat design: QUIET_WINDOW crossing of $instance not found"
    }
    set_max_delay -ignore_clock_latency -from $quiet_window_bits -to $quiet_window_first 416.667
    set lo_reset [get_cells "$instance/u_clock_mux.u_lo_reset_sync.second_stage*"]
    if {[llength $lo_reset] != 1} {
      error "flat design: lo side reset of $instance not found"
    }
    set_max_delay -ignore_clock_latency -from $lo_reset -to [get_ports lane${lane}_rate_lo] [get_property $lane_clock period]
    set_false_path -hold -from $lo_reset -to [get_ports lane${lane}_rate_lo]
  }
}

# In shift, as in the lane's own shift constraints, the lo side's reset has no hold check
# into the PHY rate output
if {$level eq "top" && $mode eq "shift"} {
  foreach instance $lane_instances {
    regexp {(\d+)$} $instance -> lane
    set lo_reset [get_cells "$instance/u_clock_mux.u_lo_reset_sync.second_stage*"]
    if {[llength $lo_reset] != 1} {
      error "flat design: lo side reset of $instance not found"
    }
    set_false_path -hold -from $lo_reset -to [get_ports lane${lane}_rate_lo]
  }
}

set unannotated [unannotated_drivers $annotated]
if {$unannotated > 0} {
  error "flat design: $unannotated loaded drivers have no parasitics"
}

