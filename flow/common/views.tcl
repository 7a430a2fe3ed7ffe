# Views, corner and wire values shared by every stage

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# An environment variable's value, or the default when it is unset or empty
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list MACRO_LEFS] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  # One corner a session: the slow one unless a timing view asks for another
  set cell_libs $::env(SLOW_LIB_FILES)
  if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "typical"} {
    set cell_libs $::env(TYPICAL_LIB_FILES)
  } elseif {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "fast"} {
    set cell_libs $::env(FAST_LIB_FILES)
  }
  foreach lib [concat $cell_libs [env_list MACRO_LIBS] [env_list ADDITIONAL_LIBS]] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::env(SET_RC_TCL)
  # M8 and M9 carry only the top's supply straps, and the platform gives them no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

set_thread_count $::env(NUM_CORES)
