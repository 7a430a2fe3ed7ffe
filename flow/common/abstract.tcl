# Abstract of a placed partition for the level above: LEF with every used layer
# blocked over the die, and a slow-corner timing model from the view constraints

source flow/common/views.tcl
read_views
read_db $::env(RESULTS)/placed.odb
read_sdc $::env(VIEW_SDC)
set_wire_values
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_slow $::env(RESULTS)/$::env(DESIGN_NAME)_slow.lib
