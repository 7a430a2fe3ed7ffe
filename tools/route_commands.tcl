# Router commands and options beyond OpenROAD's own, used by the clock tree and routing stages

# The builder spends skew on timing unless its limit is given. It copies a test mux to
# split a tree unless told not to, and it delays one tree to spare hold cells on paths
# from another: the delay chains set each tree's insertion instead.
proc build_clock_tree {buffers max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -apply_ndr none -no_gate_clones -no_tree_balance
}

# Extracted wires reach the timer only through a SPEF file unless -for_timing is given
proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc route_in_detail {drc_file time_limit} {
  detailed_route -output_drc $drc_file -droute_time_limit $time_limit
}

# Number of rule violations on the routed wires, from a fresh check
proc count_violations {drc_file} {
  detailed_route -check_only -output_drc $drc_file
  return [llength [regexp -all -inline -line {violation type} [exec cat $drc_file]]]
}

# A tree for one net that the main build left out
proc build_net_tree {net buffers max_skew} {
  clock_tree_synthesis -clk_nets $net -buf_list $buffers -max_skew $max_skew -apply_ndr none
}

# Repair on extracted wires in rounds, each routed and extracted again and undone where it
# loses: slew and load only with design, then setup and hold. Margins in the SDC's time
# unit, slew and load margins in percent.
proc repair_on_routes {rules design setup_margin hold_margin slew_margin cap_margin time_limit rounds} {
  set args [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $time_limit] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]]
  if {!$design} { lappend args -skip_design }
  repair_routed_timing {*}$args
}

# Wire estimates from the extraction rules, kept when the platform's scripts set wire values
proc estimate_from_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# Nets that the routers keep near a length: each to its own greatest length in um, and
# each group to the length of its longest net. Such nets go first and give way last.
proc keep_net_lengths {max_lengths groups match_um} {
  dict for {net length} $max_lengths {
    set_net_routing -max_length $length [get_nets $net]
  }
  foreach group $groups {
    set_net_routing -match_length $match_um [get_nets $group]
  }
}
