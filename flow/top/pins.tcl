# Top pins. Each lane's DFI and PHY pins sit on the south edge straight below the
# lane's own pins, on the same layer, so that each is joined by a short stub. Write,
# tag and line ports run along the north edge above their lanes and channels, with
# core_clk at the centre. AXI4-Lite and test are on the west edge, AXI4-Lite to the
# north beside the register block.

source flow/common/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# South: below each lane pin that a top port drives or takes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlp_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    if {[$box yMin] - [$die yMin] > [$die yMax] - [$box yMax] || [$box yMin] - [[$inst getBBox] yMin] > $unit} {
      continue
    }
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
      -location [list $x [expr {double([$die yMin]) / $unit}]] -force_to_die_boundary
  }
}

# North: per channel, lane 2C's write and tag, line C, lane 2C+1's write and tag
set lane_x {}
set lane_width 0
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_lane$index] getBBox]
  lappend lane_x [expr {double([$box xMin]) / $unit}]
  set lane_width [expr {double([$box xMax] - [$box xMin]) / $unit}]
}
proc lane_ports {lane} {
  return [concat wr${lane}_valid wr${lane}_ready [ports_matching wr${lane}_data] [ports_matching wr${lane}_meta] \
    tag${lane}_valid tag${lane}_ready [ports_matching tag${lane}_id]]
}
foreach channel {0 1 2 3} {
  set even [expr {2 * $channel}]
  set odd [expr {$even + 1}]
  set ports [concat [lane_ports $even] \
    line${channel}_valid line${channel}_ready [ports_matching line${channel}_data] [ports_matching line${channel}_id] \
    [ports_matching line${channel}_meta] [ports_matching line${channel}_flags] \
    [lane_ports $odd]]
  set from [lindex $lane_x $even]
  set to [expr {[lindex $lane_x $odd] + $lane_width}]
  place_pin_row $ports north $from $to {M5 M7}
}
set centre [expr {([lindex $lane_x 3] + $lane_width + [lindex $lane_x 4]) / 2}]
place_pin_row {core_clk {} core_rst_n} north [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}

# West: AXI4-Lite to the north, test below it
set bottom [expr {double([$die yMin]) / $unit + $::env(PIN_EDGE_MARGIN)}]
set top [expr {double([$die yMax]) / $unit - $::env(PIN_EDGE_MARGIN)}]
set split [expr {$bottom + 0.7 * ($top - $bottom)}]
# scan_clk sits mid-row, near both test muxes, so its wires to them stay short
set test [concat scan_en test_mode [ports_matching scan_in] {} scan_clk {} [ports_matching scan_out]]
place_pin_row $test west $bottom $split {M4 M6}
set register [concat cfg_clk {} cfg_rst_n [ports_matching axil_*] irq]
place_pin_row $register west [expr {$split + 2.0}] $top {M4 M6}

set unplaced [check_pins_placed]
if {$unplaced > 0} {
  puts "Pins: $unplaced ports are in no row"
  exit 1
}
