# Synthesis of one level, set up by the variables that flow/stages.mk exports

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Libraries: slow corner cells first, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity, so that equivalence pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach dir [env_list SYNTH_INCLUDE_DIRS] {
  lappend rtl_options -include $dir
}
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC_FILE)

# Instantiated clock gates and clock cells stay, even where an enable is constant
set clock_cells [get_cells [env_list SYNTH_KEEP_CELLS]]
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $results/synth.v
