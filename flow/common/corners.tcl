# Slow and fast corners in one session, for repair after the clock tree

source flow/common/views.tcl
source flow/common/port_nets.tcl

# A level may name a script that adjusts how the router reads the constraints' port delays
if {[env_or OUTPUT_HOLD_REFERENCE ""] ne ""} {
  source $::env(OUTPUT_HOLD_REFERENCE)
}

proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list MACRO_LEFS] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Cells, SRAMs and hardened blocks of a corner. A block is timed by its fast view at the
# fast corner where the level names one, and by its slow view otherwise.
proc corner_libs {corner} {
  if {$corner eq "fast"} {
    set blocks [env_list ADDITIONAL_FAST_LIBS]
    if {$blocks eq ""} {
      set blocks [env_list ADDITIONAL_LIBS]
    }
    return [concat $::env(FAST_LIB_FILES) [env_list MACRO_LIBS] $blocks]
  }
  return [concat $::env(SLOW_LIB_FILES) [env_list MACRO_LIBS] [env_list ADDITIONAL_LIBS]]
}

# Every mode at both corners in one session, each pair a scene with a mode of its own, so
# that one repair sees the setup and hold of all of them. A mode's constraints are read
# once for each corner, because the top's DFI clock follows the corner named in
# SIGNOFF_ROLE. The design must be read, and the tree built, before this.
proc read_scene_libs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list MACRO_LEFS] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  foreach lib [lsort -unique [concat [corner_libs slow] [corner_libs fast]]] {
    read_liberty $lib
  }
}

proc define_mode_scenes {modes} {
  set scenes {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set_mode $scene
      define_scene $scene -mode $scene -liberty [corner_libs $corner]
      set ::SIGNOFF_ROLE $corner
      set ::sdc_scene $scene
      read_sdc $::env(SDC_DIR)/$mode.sdc
      set_propagated_clock [all_clocks]
      lappend scenes $scene
    }
  }
  unset ::SIGNOFF_ROLE ::sdc_scene
  return $scenes
}

# Setup at each slow scene and hold at every scene
proc scene_lines {label scenes} {
  set lines {}
  foreach scene $scenes {
    set line [format "%s %-14s" $label $scene]
    if {[string match *_slow $scene]} {
      append line [format " setup WNS %7.1f ps TNS %9.1f ps," [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    } else {
      append line [format " %36s" ""]
    }
    append line [format " hold WNS %7.1f ps TNS %9.1f ps" [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    lappend lines $line
  }
  return [join $lines \n]
}

# The platform estimates clock wires at the resistance of the lower layers, while the
# tree's trunks are routed on M5, which has less than half of it
proc set_route_wire_values {} {
  set_wire_values
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  # A level that asks for it estimates its wires from the extraction rules instead, so
  # that repair before routing sees what extraction will find after it
  if {[env_or EXTRACTION_ESTIMATES 0]} {
    source $::env(ROUTE_COMMANDS)
    estimate_from_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}
