# End points of the paths from the top's reset pins in one mode, as the reset exceptions of
# constraints/stub_finder_ports.sdc cover them. The top's sign-off netlist is timed with the partitions as their
# slow views and without parasitics, since only which paths exist matters. Each line of the output is a reset pin
# and an end point that a path from it reaches, sorted, so that two tops' lists can be compared line by line.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef [file dirname $::env(PARTITION_VIEW)]/event_partition.lef
read_liberty $::env(PARTITION_VIEW)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set lines {}
foreach port {rst_core_n rst_link_n} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "FAIL reset end points: no path from $port"
    exit 1
  }
  foreach path $paths {
    lappend lines "$port\t[get_full_name [get_property $path endpoint]]"
  }
}
set lines [lsort -unique $lines]
set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
puts "reset end points: [llength $lines] in $::env(MODE) mode, written to $::env(OUT)"
