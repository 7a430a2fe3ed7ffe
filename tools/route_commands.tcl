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
