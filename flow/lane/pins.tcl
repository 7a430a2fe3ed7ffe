# Lane pins. DFI runs along the south edge in the PHY's bit order, write group west
# and read group east, with the PHY clocks between them. Every core-side port is on
# the north edge, and the test ports sit at its west end, where the top's scan
# routes come in from the top's west edge.

source flow/common/pins.tcl

set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set west [expr {double([$die xMin]) / $unit + $::env(PIN_EDGE_MARGIN)}]
set east [expr {double([$die xMax]) / $unit - $::env(PIN_EDGE_MARGIN)}]

# South: DFI and PHY clocks
set south [concat \
  [ports_matching dfi_wrdata] dfi_wrdata_en {} \
  lane_hi_clk {} lane_lo_clk {} lane_rst_n lane_rate_lo lane_rate_ack \
  {} dfi_rddata_valid [ports_matching dfi_rddata]]
place_pin_row $south south $west $east {M3 M5}

# North: test, write and tag in, core clock at the centre, register bus, read out
set north [concat \
  scan_clk scan_en test_mode [ports_matching scan_in] [ports_matching scan_out] \
  wr_valid [ports_matching wr_data] [ports_matching wr_meta] wr_credit \
  tag_valid [ports_matching tag_id] tag_open \
  {} core_clk {} core_rst_n \
  [ports_matching ctl_*] \
  rd_valid rd_last [ports_matching rd_data] [ports_matching rd_meta] [ports_matching rd_id] [ports_matching rd_flags]]
place_pin_row $north north $west $east {M3 M5}

set unplaced [check_pins_placed]
if {$unplaced > 0} {
  puts "Pins: $unplaced ports are in no row"
  exit 1
}
