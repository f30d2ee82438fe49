# Fill cells, checks and the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_3_eco.odb

# Fill
# Decap cells are left out, since beside some cells they break the Metal1
# spacing rule of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Checks
drt::check_drc -output_file $report_dir/6_final_drc.rpt
if {[file size $report_dir/6_final_drc.rpt] > 0} {
  error "the router's checker finds violations, see $report_dir/6_final_drc.rpt"
}
set antenna_violations [check_antennas -report_file $report_dir/6_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $report_dir/6_final_antenna.rpt"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
