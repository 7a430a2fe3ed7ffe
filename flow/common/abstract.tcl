# Abstract of a placed partition for the level above: LEF with every used layer
# blocked over the die, written from the slow-corner session

source flow/common/views.tcl
read_views
read_db $::env(RESULTS)/placed.odb

write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN_NAME).lef
