# Timing view of a finished partition at one corner, from the view constraints, its
# propagated tree and the corner's extracted wires. Each corner runs in a session of its
# own, since with several loaded the fast view takes the slow clock-to-output and hides
# hold misses at the level above.

source flow/common/views.tcl
set corner $::env(VIEW_CORNER)

# The flow reads hardened blocks by their slow view. Here each is read by its own view of
# this corner instead, so that no slow arc enters a typical or fast view.
if {[env_list VIEW_BLOCK_LIBS] ne ""} {
  set ::env(ADDITIONAL_LIBS) $::env(VIEW_BLOCK_LIBS)
}
read_views
foreach block [env_list HARD_BLOCKS] {
  if {[get_lib_cells -quiet ${block}_$corner/$block] eq ""} {
    error "$block is not read by its $corner view"
  }
}
read_db $::env(RESULTS)/final.odb

# The built tree replaces the view constraints' planned lane clock latency
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/final_$corner.spef

# Ports whose arcs pass through an SRAM. Hardened blocks have a view of every corner, the
# SRAMs a typical one only, so the hand-off marks these arcs as estimates.
set macro_masters {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  if {[$master isBlock] && [$master getName] ni [env_list HARD_BLOCKS]} {
    lappend macro_masters [$master getName]
  }
}
set macro_pins {}
foreach master $macro_masters {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"]] {
    if {![get_property $pin is_register_clock]} {
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

proc macro_data_pins {pins macro_pins} {
  lmap pin $pins {
    if {[dict exists $macro_pins [get_full_name $pin]]} {set pin} else continue
  }
}

proc port_names {pins} {
  lmap pin $pins {
    if {[get_property $pin is_port]} {get_full_name $pin} else continue
  }
}

if {[dict size $macro_pins] > 0} {
  set macro_inputs [macro_data_pins [get_fanout -from [all_inputs -no_clocks]] $macro_pins]
  set macro_outputs [macro_data_pins [get_fanin -to [all_outputs]] $macro_pins]
  set inputs {}
  if {[llength $macro_inputs] > 0} {
    set inputs [port_names [get_fanin -to $macro_inputs -startpoints_only]]
  }
  set outputs {}
  if {[llength $macro_outputs] > 0} {
    set outputs [port_names [get_fanout -from $macro_outputs -endpoints_only]]
  }
  file mkdir $::env(RESULTS)/reports
  set report [open $::env(RESULTS)/reports/view_macro_paths_$corner.txt w]
  puts $report "macros: [join [lsort $macro_masters] { }]"
  puts $report "macro data pins: [dict size $macro_pins]"
  puts $report "inputs that reach a macro data pin: [llength $inputs]"
  puts $report "outputs that a macro data pin reaches: [llength $outputs]"
  foreach port [lsort [concat $inputs $outputs]] {
    puts $report "port: $port"
  }
  close $report
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS)/$::env(DESIGN_NAME)_$corner.lib
