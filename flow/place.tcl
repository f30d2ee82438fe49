# Repair and detailed placement, with the placed timing

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_1_gplace.odb
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Port buffers and design rules
# Functional constraints hold scan_en and test_mode at 0, which would leave
# their ports unbuffered and their nets with all their loads, so the cases are
# lifted while the ports are buffered and the design rules repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
if {[info exists reset_ports]} {source $flow_dir/reset_tree.tcl}
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/3_2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/3_2_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_2_place_limits.rpt
tee -file $report_dir/3_2_place_summary.rpt report_design_area
foreach command {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min}} {
  tee -append -file $report_dir/3_2_place_summary.rpt $command
}

write_db $build_dir/3_2_place.odb
write_def $build_dir/3_2_place.def
write_verilog $build_dir/3_2_place.v
