# Scan stitch by location. The scan flops of the level are grouped by the clock root
# that reaches them, since a chain that changes tree needs hold margin in shift.
# Each group gets chains in proportion to its size, the group is split by recursive
# bisection into compact pieces of equal count, and each piece is chained in a
# serpentine. Every chain gets its own scan_en buffer at its centre.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set port_base $::env(SCAN_PORT_BASE)
set band [expr {round(3.0 * $unit)}]

# Clock root of a flop: follow the clock back through buffers, inverters and clock
# gates, and through the functional side of a test mux, to a port or a clock mux
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -regexp -- $master {
      {^ICG} {set net [[$cell findITerm CLK] getNet]}
      {^(BUF|INV|HB)} {set net [[$cell findITerm A] getNet]}
      {^AO22} {set net [[$cell findITerm A1] getNet]}
      default {return [$cell getName]}
    }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into pieces of equal count, cutting across the longer side each time
proc bisect {flops pieces} {
  if {$pieces == 1} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $flops]
  set first_pieces [expr {$pieces / 2}]
  set cut [expr {[llength $flops] * $first_pieces / $pieces}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_pieces] \
    [bisect [lrange $sorted $cut end] [expr {$pieces - $first_pieces}]]]
}

proc compare_axis {axis a b} {
  return [expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}]
}

# Serpentine: bands across the shorter side, alternate direction along the longer one
proc serpentine {flops band} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set along [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set across [expr {1 - $along}]
  set start [expr {$across == 0 ? [lindex $xs 0] : [lindex $ys 0]}]
  set keyed {}
  foreach flop $flops {
    set position [centre $flop]
    set row [expr {([lindex $position $across] - $start) / $band}]
    set key [lindex $position $along]
    if {$row % 2 == 1} {
      set key [expr {-$key}]
    }
    lappend keyed [list $row $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Scan flops by clock root
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root_of($inst) [clock_root $inst]
  dict lappend groups $root_of($inst) $inst
}
set total 0
dict for {root flops} $groups {
  incr total [llength $flops]
}

proc group_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Merges the smallest group into the host group where one is named, else into the
# group whose flops lie nearest to it. The lane names core_clk as host for the rate
# mux's control flops: a link from a lane_lo flop into a lane_clk flop is timed
# against the 420 ps tree in func_lo, and its hold buffers break the crossing bound
# in func_hi, while links to and from core_clk flops stay asynchronous in function.
proc merge_smallest {groups} {
  set smallest ""
  dict for {root flops} $groups {
    if {$smallest eq "" || [llength $flops] < [llength [dict get $groups $smallest]]} {
      set smallest $root
    }
  }
  set nearest [env_list SCAN_HOST_GROUP]
  if {$nearest eq $smallest || ![dict exists $groups $nearest]} {
    lassign [group_centre [dict get $groups $smallest]] x y
    set nearest ""
    set nearest_distance 0
    dict for {root flops} $groups {
      if {$root eq $smallest} {
        continue
      }
      lassign [group_centre $flops] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $root
        set nearest_distance $distance
      }
    }
  }
  puts "Scan: clock group $smallest joins $nearest"
  set merged [concat [dict get $groups $nearest] [dict get $groups $smallest]]
  set groups [dict remove $groups $smallest $nearest]
  dict set groups $nearest $merged
  return $groups
}

while {[dict size $groups] > 1} {
  set least $total
  dict for {root flops} $groups {
    set least [expr {min($least, [llength $flops])}]
  }
  if {$least >= $::env(SCAN_MIN_GROUP)} {
    break
  }
  set groups [merge_smallest $groups]
}

# Chains per group: in proportion to its flops, at least enough for the length limit.
# Where the groups need more chains than there are ports, the smallest joins its nearest.
proc allot {groups chain_count total max_length} {
  set allotted [dict create]
  set given 0
  dict for {root flops} $groups {
    set count [llength $flops]
    set share [expr {max(1, int(floor(double($count) * $chain_count / $total)), ($count + $max_length - 1) / $max_length)}]
    dict set allotted $root $share
    incr given $share
  }
  while {$given < $chain_count} {
    set longest ""
    set longest_length 0
    dict for {root flops} $groups {
      set length [expr {double([llength $flops]) / [dict get $allotted $root]}]
      if {$length > $longest_length} {
        set longest $root
        set longest_length $length
      }
    }
    dict incr allotted $longest
    incr given
  }
  return [list $given $allotted]
}

while 1 {
  lassign [allot $groups $chain_count $total $max_length] given allotted
  if {$given <= $chain_count} {
    break
  }
  if {[dict size $groups] == 1} {
    puts "Scan: $total flops need $given chains, over $chain_count"
    exit 1
  }
  set groups [merge_smallest $groups]
}

# Chains, ordered west to east by their centres
set port_box [[lindex [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$port_base\]"] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set chains {}
dict for {root flops} $groups {
  foreach piece [bisect $flops [dict get $allotted $root]] {
    set chain [serpentine $piece $band]
    # The chain ends nearer the scan ports, whose output leaves the level there
    lassign [centre [lindex $chain 0]] first_x first_y
    lassign [centre [lindex $chain end]] last_x last_y
    if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
      set chain [lreverse $chain]
    }
    # Flops of a group that joined this one lead the chain, so that its only link across
    # clocks runs from them into the group's own flops, the same way in every layout
    set guests [lmap flop $chain {expr {$root_of($flop) ne $root ? $flop : [continue]}}]
    if {[llength $guests] > 0} {
      set chain [concat $guests [lmap flop $chain {expr {$root_of($flop) eq $root ? $flop : [continue]}}]]
    }
    # A chain ends on a flop of the group's own clock, so that the scan output is timed
    # against one clock in every mode, and never on a synchronizer's first stage
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      set flop [lindex $chain $last]
      if {$root_of($flop) eq $root && ![string match $::env(SYNC_FIRST_STAGE) [$flop getName]]} {
        break
      }
    }
    if {$last < 0} {
      puts "Scan: a chain of group $root holds no flop of its own clock to end on"
      exit 1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set sum_x 0
    set sum_y 0
    foreach flop $chain {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend chains [list [expr {$sum_x / [llength $chain]}] [expr {$sum_y / [llength $chain]}] $root $chain]
  }
}
set chains [lsort -integer -index 0 $chains]

# Scan enable nets as they stand, to clear what placement buffered on them
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers [[[$inst findITerm Y] getNet] getName]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Stitch
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set report [open $::env(RESULTS)/reports/scan_chains.txt w]
set tied_nets {}
set new_nets 0
set index 0
foreach entry $chains {
  lassign $entry x y root chain
  set port [expr {$port_base + $index}]
  set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$port\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_net_[incr new_nets]"]
      $output connect $net
    }
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tied ne "NULL"} {
    lappend tied_nets [$tied getName]
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$port"]
  set enable_chain [odb::dbNet_create $block "scan_enable_chain_$port"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $enable_chain
  foreach flop $chain {
    set se [$flop findITerm SE]
    $se disconnect
    $se connect $enable_chain
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $port root $root length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $report

# Ties and buffers left driving nothing: those that held the scan outputs low in
# the RTL, and the scan_en buffers that placement made before the chains existed
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|TIE|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

foreach name [lsort -unique $tied_nets] {
  remove_dead_drivers [$block findNet $name]
}
foreach name [lreverse $old_buffers] {
  remove_dead_drivers [$block findNet $name]
}
puts "Scan: $total flops in [llength $chains] chains"
