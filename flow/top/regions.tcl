# Register block at the north-west corner, beside the AXI4-Lite pins. The register bus
# leaves it eastwards one channel a cycle, so nothing else needs to sit near it.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {round($::env(REGS_FENCE_WIDTH) * $unit)}]
set height [expr {round($::env(REGS_FENCE_HEIGHT) * $unit)}]

set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $height}] [expr {[$core xMin] + $width}] [$core yMax]
set group [odb::dbGroup_create $region register_block]

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_regs.*} $name] || [string match {u_ctl_bridge.*} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "Register block region: $count cells"
