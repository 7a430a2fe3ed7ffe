# Hold of the DFI outputs at the fast corner, with the PHY's DFI flops clocked PHY_INSERTION ps
# after its clock pin in place of the constraints' corner-scaled figure

set start [clock seconds]
source flow/common/flat_design.tcl
set out $::env(MEASURE_DIR)
file mkdir $out
set insertion $::env(PHY_INSERTION)

foreach lane {0 1 2 3 4 5 6 7} {
  set_clock_latency -source $insertion [get_clocks lane_clk_$lane]
}

set outputs [get_ports {dfi*_wrdata[*] dfi*_wrdata_en lane*_rate_lo}]
if {[llength $outputs] != 8 * 146} {
  error "dfi hold: [llength $outputs] DFI outputs found, 1168 expected"
}
set paths [find_timing_paths -path_delay min -to $outputs -group_path_count [llength $outputs] \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] != [llength $outputs]} {
  error "dfi hold: [llength $paths] hold paths for [llength $outputs] outputs"
}

set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
set worst [lindex $paths 0]
set summary [open $out/dfi_hold_${mode}_${insertion}.txt w]
puts $summary [format "%s fast DFI output hold, PHY at %s ps: worst %.1f ps, %d of %d outputs below 0, %s -> %s" \
  $mode $insertion [get_property $worst slack] $failing [llength $outputs] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
puts $summary "run time [expr {[clock seconds] - $start}] s"
close $summary
puts [exec cat $out/dfi_hold_${mode}_${insertion}.txt]
