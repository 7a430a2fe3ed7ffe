# Short nets at the lanes' edges

# On the fourth top the detailed routes of some nets ran far from their pins through the
# crowded rows above the lanes: lane outputs of 22 um reached their buffers over 240 um
# of wire and broke the slew limit, and the west half of the lanes' balanced clock
# branches came out 45% longer than the east half, which put lane 0's core_clk 47 ps
# after lane 7's. Where a level sets NET_LENGTH_SHARE, the nets that a hardened block
# drives and the nets of each balanced branch may grow by that share of their pins' span
# (plus NET_LENGTH_EXTRA um), and the nets of one level of a balanced branch are routed
# to one length.
proc net_span {net} {
  set box [odb::Rect]
  set first 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    if {$first} {
      set box [odb::Rect $x $y $x $y]
      set first 0
    } else {
      $box merge [odb::Rect $x $y $x $y]
    }
  }
  if {$first} {
    return 0.0
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx] + [$box dy]) / $unit}]
}

proc limit_net_lengths {} {
  set share [env_or NET_LENGTH_SHARE ""]
  if {$share eq ""} {
    return
  }
  set extra [env_or NET_LENGTH_EXTRA 10]
  set block [ord::get_db_block]
  set nets {}
  foreach block_name [env_list HARD_BLOCKS] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $block_name} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set groups {}
  foreach branch [env_list BALANCED_BRANCHES] {
    set levels [dict create]
    foreach net [$block getNets] {
      set name [$net getName]
      if {[regexp "^${branch}_leaf_net_\[0-9\]+\$" $name]} {
        dict lappend levels leaf $name
      } elseif {[regexp "^${branch}_node_net_(\[0-9\]+)_\[0-9\]+\$" $name -> depth]} {
        dict lappend levels $depth $name
      } else {
        continue
      }
      lappend nets $net
    }
    dict for {level names} $levels {
      if {[llength $names] > 1} {
        lappend groups $names
      }
    }
  }
  set lengths [dict create]
  foreach net $nets {
    if {[$net isSpecial]} continue
    dict set lengths [$net getName] [format %.1f [expr {[net_span $net] * (1.0 + $share) + $extra}]]
  }
  keep_net_lengths $lengths $groups [env_or NET_LENGTH_MATCH 5]
  puts "Net lengths kept: [dict size $lengths] nets, [llength $groups] groups of one length"
}
