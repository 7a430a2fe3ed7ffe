# Timing view of a finished partition at one corner, from the view constraints, its
# propagated tree and the corner's extracted wires. Each corner runs in a session of its
# own, since with several loaded the fast view takes the slow clock-to-output and hides
# hold misses at the level above.

source flow/common/views.tcl
read_views
read_db $::env(RESULTS)/final.odb
set corner $::env(VIEW_CORNER)

# The built tree replaces the view constraints' planned lane clock latency
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/final_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS)/$::env(DESIGN_NAME)_$corner.lib
