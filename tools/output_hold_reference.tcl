# Output hold against a reference pin, read as sign-off reads it

# The router's timer takes a -reference_pin's late clock arrival as the required time of an
# output's hold check, where sign-off's timer takes its early arrival. On the eighth top at
# FF, dfi2_wrdata[11] in shift read -31.7 ps in the router against +31.1 ps in OpenSTA on
# the same database, parasitics and constraints (reference arrival 511.1 against 448.1 ps),
# so every repair stage put hold buffers on the top's outputs that sign-off does not need.
# Each -min output delay against a reference pin is therefore raised by that pin's spread
# from early to late arrival in the scene whose constraints are being read, since the hold
# check subtracts it from the reference's arrival. A session of
# one mode at both corners takes the fast corner's spread, which leaves the slow corner's
# check a little pessimistic. Setup is left as the router reads it.

rename set_output_delay ::router_set_output_delay

proc ::output_hold_scene {} {
  if {[info exists ::sdc_scene]} {
    return $::sdc_scene
  }
  set names [lmap scene [sta::scenes] {$scene name}]
  if {"fast" in $names} {
    return fast
  }
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  error "output hold reference: no fast scene among $names"
}

# Late minus early arrival of the clock's rising edge at the pin, in the SDC's time unit
proc ::reference_spread {clock pin} {
  set scene [::output_hold_scene]
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "output hold reference: no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [expr {$late - $early}]
}

proc set_output_delay {args} {
  set reference [lsearch -exact $args -reference_pin]
  set clock_at [lsearch -exact $args -clock]
  if {$reference < 0 || $clock_at < 0 || "-min" ni $args || "-max" in $args} {
    return [::router_set_output_delay {*}$args]
  }

  # The delay is the first argument that is neither an option nor an option's value
  set delay_at -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      set delay_at $index
      break
    }
  }
  if {$delay_at < 0} {
    error "output hold reference: no delay in set_output_delay $args"
  }

  set spread [::reference_spread [lindex $args $clock_at+1] [lindex $args $reference+1]]
  set delay [expr {[lindex $args $delay_at] + $spread}]
  ::router_set_output_delay {*}[lreplace $args $delay_at $delay_at $delay]
}
