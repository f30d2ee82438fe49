# Flat timing of the top with its four partitions, one mode and corner a session. With PARTITION_VIEW the
# partitions are their timing model instead, as in the top's sign-off.

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir [file normalize $::env(OUT_DIR)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries: the cell Liberty that sign-off reads (the flow platform's copy) and the kit's SRAMs
set library_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Netlists of sign-off's runs, the partition's linked under each of its instances
set flat [expr {![info exists ::env(PARTITION_VIEW)]}]
if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
} else {
  read_lef [file dirname $::env(PARTITION_VIEW)]/event_partition.lef
  read_liberty $::env(PARTITION_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier stub_finder

# Parasitics of sign-off's runs at this corner
proc read_parasitics {} {
  global flat partitions
  read_spef $::env(TOP_SPEF)
  if {$flat} {
    foreach partition $partitions {
      read_spef -path $partition $::env(PARTITION_SPEF)
    }
  }
}
read_parasitics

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

# The ports' loads are set after the constraints have asked for clock arrivals, and the timer takes a load set then
# only with the parasitics read again, as sign-off reads them.
read_parasitics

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

# Paths named by the correlation
# A start or end point on a partition's pin is passed through, so that the flat path runs on to the register
# inside. Each path gives its slack, the times of its check and every point of its data path (ns).
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
if {[info exists ::env(PATHS)]} {
  set file [open $::env(PATHS)]
  set paths [open $out_dir/paths.tsv w]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] id side start end
    set points {}
    if {[llength [get_ports -quiet $start]] == 1} {
      lappend points -from [get_ports $start]
    } else {
      lappend points -through [get_pins $start]
    }
    if {[llength [get_ports -quiet $end]] == 1} {
      lappend points -to [get_ports $end]
    } elseif {[string match "u_partition*/*" $end] && $flat} {
      lappend points -through [get_pins $end]
    } else {
      lappend points -to [get_pins $end]
    }
    set found [find_timing_paths {*}$points -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      puts $paths "none\t$id"
      continue
    }
    set path_end [lindex $found 0]
    puts $paths [join [list path $id [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
      [ns [$path_end slack]] [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] \
      [ns [$path_end target_clk_arrival]] [ns [$path_end target_clk_time]]] "\t"]
    foreach point [$path_end points] {
      set pin [$point pin]
      puts $paths [join [list point $id [get_full_name $pin] [get_property $pin direction] [ns [$point arrival]]] "\t"]
    }
  }
  close $file
  close $paths
}

# Results
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/hold.rpt
report_clock_latency -digits 3 > $out_dir/clock.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set kind [expr {$flat ? "flat" : "hierarchical"}]
set summary [format "%s timing %s %s: setup %.3f ns, hold %.3f ns, %d drivers without parasitics (%d open outputs)" \
  $kind $mode $corner $setup $hold $unannotated $open_outputs]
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
  puts "FAIL $kind timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS $kind timing $mode $corner"
