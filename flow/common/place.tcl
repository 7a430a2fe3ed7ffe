# Global placement, scan stitch, design repair and legalization

source flow/common/views.tcl
source flow/common/checks.tcl
read_views
read_db $::env(RESULTS)/floorplan.odb
set faults [read_sdc_counted $::env(SDC_FILE)]
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(RESULTS)/reports
if {[env_list PLACE_THREADS] ne ""} {
  set_thread_count $::env(PLACE_THREADS)
}

# Ports that run straight into a hardened block's pin, such as the top's DFI stubs, keep
# no buffer: the block buffers them itself, and a second buffer costs the DFI budget. Their
# nets are held, since timing-driven placement and repair would buffer them too.
set stubs [get_nets -quiet -of_objects [get_ports -quiet [env_list PORT_BUFFER_SKIP]]]
if {[llength $stubs] > 0} {
  set_dont_touch $stubs
}

# Timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)

# Scan chains by location, then port buffers, repair and legalization
source flow/common/scan_stitch.tcl
buffer_ports

# Port buffers on those stubs come out again
set unbuffered {}
foreach port [get_ports -quiet [env_list PORT_BUFFER_SKIP]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(input|output)[0-9]+$} [get_full_name $cell]]} {
      lappend unbuffered [get_full_name $cell]
    }
  }
}
if {[llength $unbuffered] > 0} {
  unset_dont_touch $stubs
  remove_buffers {*}[lsort -unique $unbuffered]
  set_dont_touch [get_nets -of_objects [get_ports [env_list PORT_BUFFER_SKIP]]]
}
global_connect
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Flow checks
incr faults [check_constraints]
incr faults [check_macros]
incr faults [check_supplies]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
write_verilog $::env(RESULTS)/placed.v
if {$faults > 0} {
  puts "Placement: $faults faults"
  exit 1
}
