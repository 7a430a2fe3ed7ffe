# Lanes along the south edge in sub-channel order, lane 0 at the west end, and above
# each lane its bank's SRAM column: u_data0 at the bottom, u_data1, u_meta on top.
# A column stands at the east end of its lane's span with its pins on the west edge,
# and a 12 um pin channel west of it is kept free of placement by a soft blockage.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set grid_x 0.432
set grid_y 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
}

# Lanes
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlp_lane" && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
foreach index [lsort -integer [dict keys $lanes]] {
  set x [expr {$::env(LANE_ORIGIN_X) + $index * $::env(LANE_PITCH)}]
  place_macro -macro_name u_lane$index -location [list $x $::env(LANE_ORIGIN_Y)] -orientation R0 -exact
}

# SRAM columns: channel C holds lanes 2C and 2C+1 as banks 0 and 1
foreach inst [$block getInsts] {
  if {[regexp {u_chan(\d+)\.u_bank(\d+)\.(u_data0|u_data1|u_meta)\.} [$inst getName] -> channel bank part]} {
    set column([expr {2 * $channel + $bank}],$part) $inst
  }
}
foreach index [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $index]
  lassign [macro_size $lane] lane_width lane_height
  set lane_x [expr {$::env(LANE_ORIGIN_X) + $index * $::env(LANE_PITCH)}]
  lassign [macro_size $column($index,u_data0)] sram_width sram_height
  set x [expr {floor(($lane_x + $lane_width - $sram_width) / $grid_x) * $grid_x}]
  set y [snap_up [expr {$::env(LANE_ORIGIN_Y) + $lane_height + $::env(SRAM_GAP_ABOVE_LANE)}] $grid_y]
  set bottom $y
  foreach part {u_data0 u_data1 u_meta} {
    set inst $column($index,$part)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lassign [macro_size $inst] width height
    set top [expr {$y + $height}]
    set y [snap_up [expr {$top + $::env(SRAM_STACK_GAP)}] $grid_y]
  }
  set channel_left [expr {round(($x - $::env(SRAM_PIN_CHANNEL)) * $unit)}]
  set blockage [odb::dbBlockage_create $block $channel_left [expr {round($bottom * $unit)}] \
    [expr {round($x * $unit)}] [expr {round($top * $unit)}]]
  $blockage setSoft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
