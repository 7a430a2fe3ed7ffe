# Fill, final database, netlist and parasitics of a routed level

source flow/common/views.tcl
read_views
read_db $::env(ROUTE_RESULTS)/[env_or FINISH_SOURCE route].odb
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $reports/final_placement.rpt
global_connect

# Fill cells carry first-metal shapes of their own, so the routed wires are checked again
source $::env(ROUTE_COMMANDS)
set violations [count_violations $reports/final_drc.rpt]
puts "final: $violations routing violations after fill"
if {$violations > 0} {
  error "fill left $violations routing violations, see $reports/final_drc.rpt"
}

# Verilog keeps one name space for nets and instances. The balanced clock branches of the
# fourth top named each buffer's output net after the buffer, and sign-off's netlist
# readers refused the layout's netlist (equivalence, gate simulation) or annotated no
# wire on those nets (timing), so such a net takes a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Database and DEF before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def

# Netlist without the physical-only cells
set physical_only {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $results/final.v

# Parasitics of every corner. The platform's rules hold a single model, so one
# extraction serves all three files, which differ only in name.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $results/final_$corner.spef
}
