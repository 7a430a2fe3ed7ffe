# Slow and fast corners in one session, for repair after the clock tree

source flow/common/views.tcl

proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [env_list MACRO_LEFS] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) [env_list MACRO_LIBS] [env_list ADDITIONAL_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) [env_list MACRO_LIBS] [env_list ADDITIONAL_LIBS]] {
    read_liberty -corner fast $lib
  }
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
