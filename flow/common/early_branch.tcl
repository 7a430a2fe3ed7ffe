# Early branch: clock pins that must see a tree a fixed time before its registers (the
# SRAMs, DR-7) leave the tree builder's balancing and get a branch of their own. The
# branch starts at the tree's root, gets its own small tree, and a delay chain brings
# its mean arrival to the register mean less the offset.

proc build_early_branch {pins report} {
  set block [ord::get_db_block]
  set registers [tree_figures [tree_sinks $::env(EARLY_BRANCH_TREE)]]
  set target [expr {[dict get $registers mean] - $::env(EARLY_BRANCH_OFFSET)}]
  puts $report [format "early branch: register mean %.1f ps, target %.1f ps at %d pins" \
    [dict get $registers mean] $target [llength $pins]]

  # Root buffer beside the tree's root, driving every pin of the branch
  set root_pin [get_pins $::env(EARLY_BRANCH_TREE)]
  set root_inst [$block findInst [get_full_name [get_cells -of_objects $root_pin]]]
  set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(EARLY_BRANCH_BUFFER)] early_branch_root]
  set net [odb::dbNet_create $block early_branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach name $pins {
    [$block findITerm $name] connect $net
  }
  lassign [$root_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  estimate_parasitics -placement
  build_net_tree early_branch $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts $report [clock_line "early branch tree" [tree_figures [tree_sinks early_branch_root/Y]]]
  puts $report [delay_chain early_branch_root/Y early_branch_root/Y $target]
  estimate_parasitics -placement
  puts $report [clock_line "early branch" [tree_figures [tree_sinks early_branch_root/Y]]]
}
