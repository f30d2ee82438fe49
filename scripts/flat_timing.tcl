# Flat timing of the top with its four partitions, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir [file normalize $::env(OUT_DIR)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
set library_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Netlists, the partition's linked under each of its instances
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier stub_finder

# Parasitics
# The extraction is nominal. As in sign-off, the slow corner takes its
# capacitance 12% higher and the fast corner 12% lower, through a copy of
# each SPEF with its capacitance unit scaled.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
proc scaled_spef {spef name} {
  global capacitance_scale out_dir
  set input [open $spef]
  set text [read $input]
  close $input
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text] != 1} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set copy $out_dir/$name.spef
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}
set top_spef [scaled_spef $::env(TOP_SPEF) stub_finder]
set partition_spef [scaled_spef $::env(PARTITION_SPEF) event_partition]
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
file delete $top_spef $partition_spef

# Constraints
# A warning while the SDC is read is a name that matched nothing
set ::clock_tree_built 1
tee -variable messages [list read_sdc constraints/stub_finder_$mode.sdc]
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    puts "FAIL constraints: $line"
    exit 1
  }
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every net with a load carries parasitics. Macro outputs left open drive a
# net of their own that the extraction skips.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set file [open $out_dir/annotation.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL annotation report unread, see $out_dir/annotation.rpt"
  exit 1
}
set unannotated 0
set open_outputs 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
                     && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open_outputs
  } else {
    incr unannotated
    puts "no parasitics: $pin"
  }
}
if {$unannotated + $open_outputs != $listed} {
  puts "FAIL annotation report lists $listed drivers, [expr {$unannotated + $open_outputs}] read"
  exit 1
}

# A failing case of the check, planted after the constraints
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Results
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/hold.rpt
report_clock_latency -digits 3 > $out_dir/clock.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "flat timing %s %s: setup %.3f ns, hold %.3f ns, %d drivers without parasitics (%d open outputs)" \
  $mode $corner $setup $hold $unannotated $open_outputs]
set file [open $out_dir/summary.txt w]
puts $file $summary
close $file
puts $summary

set failures {}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
if {[llength $failures] > 0} {
  puts "FAIL flat timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat timing $mode $corner"
