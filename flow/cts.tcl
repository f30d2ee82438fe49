# Clock tree, then setup and hold repair on the propagated clocks

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl

read_db $build_dir/3_2_place.odb
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Trees
# The partitions' clock pins at the top are sinks whose views give their
# insertion delay, so the tree reaches them that much ahead of the registers.
estimate_parasitics -placement
if {[info exists clock_trunk] && $clock_trunk} {
  source $flow_dir/clock_trunk.tcl
} else {
  clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew
}
report_cts -out_file $report_dir/4_cts_tree.rpt

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Repairs
# Scan shift paths need hold repair too, so scan_en and test_mode are left free
# while the repairs run, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 4_cts

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
