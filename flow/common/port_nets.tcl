# Port nets held in repair

# Setup repair on the global routes of the fourth top rebuffered the net of port
# line2_ready and left a gate on the port's side of the new buffer, with no buffer between
# the port and logic. Where a level sets HOLD_PORT_NETS, each data port's net that reaches
# one cell, the port's buffer, is held from the tree on, so that repair can size that
# buffer but not split its net. A port net with more loads stays free for repair to buffer:
# held, the top's scan_en net ran 1,688 um to the 48 chains' enable buffers with no buffer
# between and a slew of 5.4 ns at SS.
proc hold_port_nets {} {
  if {![env_or HOLD_PORT_NETS 0]} {
    return
  }
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set held 0
  set free {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_ports [$bterm getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > 1} {
      lappend free [$bterm getName]
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "Port nets held: $held; left to repair, with more than one load: [llength $free] [lrange $free 0 9]"
}
