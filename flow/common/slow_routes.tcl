# Routes that detour past the slew limit, for the ECO
# On the seventh top, the ECO left 16 pins over the slew limit, each at the far end of a
# point-to-point net between two repair buffers that the router had taken 214 to 326 um
# round for a span of about 40 um. Where a level sets NET_LENGTH_SHARE, each net that
# ends on such a pin and runs longer than its span allows (the share plus NET_LENGTH_EXTRA
# um) is routed again, kept to that length. Returns the number of nets routed again.
proc shorten_slow_routes {drc_file time_limit} {
  set share [env_or NET_LENGTH_SHARE ""]
  if {$share eq ""} {
    return 0
  }
  set extra [env_or NET_LENGTH_EXTRA 10]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  # The flow's timer reads these edges a little faster than sign-off's: on the layout of
  # 1a12369 two such nets passed here and missed in sign-off by 9 and 13 ps. The nets are
  # therefore chosen against the kit's 320 ps limit less 10%, held for this step alone.
  set limit 320
  set_max_transition [expr {0.9 * $limit}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $limit [current_design]
  set nets {}
  set lengths [dict create]
  set unread 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s.*\(VIOLATED\)\s*$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      incr unread
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $lengths [$net getName]]} {
      continue
    }
    set keep [expr {[net_span $net] * (1.0 + $share) + $extra}]
    if {[[$net getWire] getLength] <= $keep * $unit} {
      continue
    }
    dict set lengths [$net getName] [format %.1f $keep]
    lappend nets $net
  }
  if {$unread > 0} {
    puts "Slow routes: $unread pins over the slew limit not found in the database"
  }
  if {![llength $nets]} {
    return 0
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  keep_net_lengths $lengths {} [env_or NET_LENGTH_MATCH 5]
  global_route -end_incremental -allow_congestion
  route_in_detail $drc_file $time_limit
  return [llength $nets]
}
