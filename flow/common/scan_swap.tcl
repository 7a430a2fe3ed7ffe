# Scan flop swap: each DFFHQN becomes the SDFH of the same drive and threshold.
# The instance keeps its name, so that equivalence pairs it with the RTL register.
# SE goes to scan_en now, and SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set swap_map($plain) $scan
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  if {![info exists swap_map($base)]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $swap_map($base)$suffix]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "Scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  exit 1
}
