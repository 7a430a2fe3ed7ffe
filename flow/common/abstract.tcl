# Abstract of a finished partition for the level above: LEF with every used layer
# blocked over the die

source flow/common/views.tcl
read_views
read_db $::env(RESULTS)/final.odb

write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN_NAME).lef
