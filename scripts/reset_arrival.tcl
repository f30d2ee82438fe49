# Arrival of the top's core reset at each partition's rst_core_n pin in one mode and corner, from a top's sign-off
# netlist, effective constraints and extraction, with the partitions as their views of that corner. Each line
# gives the pin and the latest rising and falling arrival in ns. A listing for doc/plan.rst (resets), not a check.

set corner $::env(CORNER)
set library_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_lef $::env(PARTITION_VIEWS)/event_partition.lef
read_liberty $::env(PARTITION_VIEWS)/event_partition_$corner.lib
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set file [open $::env(OUT) w]
foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
  set pin [get_pins $partition/rst_core_n]
  if {[llength $pin] != 1} {
    puts "FAIL reset arrival: no pin $partition/rst_core_n"
    exit 1
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {r [^:]*:(\S+) f [^:]*:(\S+)} $text -> rise fall] || ![string is double -strict $rise]
      || ![string is double -strict $fall]} {
    puts "FAIL reset arrival: no late arrival at $partition/rst_core_n: $text"
    exit 1
  }
  set line [format "%s\t%s\t%s\trise %.3f\tfall %.3f" $::env(MODE) $corner $partition/rst_core_n $rise $fall]
  puts $file $line
  puts "reset arrival: $line"
}
close $file
