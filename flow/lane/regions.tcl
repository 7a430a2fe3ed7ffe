# DFI band and clock mux. The flops that drive or take the DFI pins are fenced into
# a band along the south edge, under their pins. The rate mux, its enable
# synchronizers and the test mux sit in a box at the band's centre, between the
# write and read groups, where the PHY clocks enter. The delay chain will go there too.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set mux_half [expr {round($::env(CLOCK_MUX_WIDTH) * $unit / 2)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Flops within two cells of a port of the pattern: forward from inputs, back from outputs
proc flops_at_ports {pattern} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        if {$output} {
          set driver [$net getFirstOutput]
          set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
        } else {
          set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        foreach iterm $iterms {
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            lappend flops $inst
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            set net_other [$other getNet]
            if {$net_other eq "NULL" || [$net_other getSigType] ne "SIGNAL"} {
              continue
            }
            if {($output && [$other isInputSignal]) || (!$output && [$other isOutputSignal])} {
              lappend next $net_other
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

proc fence {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "Region $name: [llength $insts] cells"
}

set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_MUX_CELLS) [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set dfi_flops {}
foreach inst [flops_at_ports dfi_*] {
  if {[lsearch -exact $mux_cells $inst] < 0} {
    lappend dfi_flops $inst
  }
}
# The band is as tall as its flops need at the band's density, so that no row is lost
# to the fence, which keeps every other cell out
set flop_area 0
foreach inst $dfi_flops {
  set master [$inst getMaster]
  set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight]}]
}
set band_width [expr {[$core xMax] - [$core xMin] - 2 * $mux_half}]
set band_rows [expr {max($::env(CLOCK_MUX_ROWS), int(ceil($flop_area / $::env(DFI_BAND_DENSITY) / $band_width / $row_height)))}]
set band_top [expr {[$core yMin] + $band_rows * $row_height}]
puts "DFI band: $band_rows rows"

fence clock_mux [list [list [expr {$centre - $mux_half}] [$core yMin] [expr {$centre + $mux_half}] $band_top]] $mux_cells
fence dfi_band [list \
  [list [$core xMin] [$core yMin] [expr {$centre - $mux_half}] $band_top] \
  [list [expr {$centre + $mux_half}] [$core yMin] [$core xMax] $band_top]] $dfi_flops
