# Floorplan: die, pins, macros, placement regions, scan flops, taps and power grid

source flow/common/views.tcl
source flow/common/checks.tcl
read_views
read_verilog $::env(RESULTS)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)

# Die, rows and tracks
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros, then pins, which at the top follow the lanes' own pins
if {[env_list MACRO_PLACEMENT_TCL] ne ""} {
  source $::env(MACRO_PLACEMENT_TCL)
}
source $::env(IO_CONSTRAINTS)

# Scan flops
source flow/common/scan_swap.tcl

# Taps and placement regions
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
if {[env_list PLACEMENT_REGIONS_TCL] ne ""} {
  source $::env(PLACEMENT_REGIONS_TCL)
}

# Power grid
source $::env(PDN_TCL)
pdngen

# Checks before anything is placed
set faults [expr {[check_macros] + [check_supplies -floorplanning]}]
report_design_area

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
if {$faults > 0} {
  puts "Floorplan: $faults faults"
  exit 1
}
