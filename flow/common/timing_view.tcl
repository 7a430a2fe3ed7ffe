# Timing view of a placed partition at one corner, from the view constraints. Each corner
# runs in a session of its own, since with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the level above.

source flow/common/views.tcl
read_views
read_db $::env(RESULTS)/placed.odb
read_sdc $::env(VIEW_SDC)
set_wire_values
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS)/$::env(DESIGN_NAME)_$corner.lib
