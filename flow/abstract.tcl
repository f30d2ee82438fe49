# Views of the routed partition: LEF once, Liberty for the corner of this session

source [file join [file dirname [info script]] handoff_common.tcl]

read_db $build_dir/6_final.odb
set view_dir $::env(BLOCK_VIEWS)
file mkdir $view_dir

# Parasitics: sign-off's extraction of this corner
read_spef $::env(PARTITION_SPEF)
report_parasitic_annotation > $build_dir/views_${corner}_annotation.rpt

# Constraints without driving cells
# A driving cell at the inputs, the clock's too, would be counted into every
# arc of the model, so the views are timed from copies of the constraints
# without those lines. The derates stay: the writer applies them to the checks
# and leaves the delay tables nominal, and the top's constraints derate the
# partitions' delays once in its own timing.
set sdc_dir $build_dir/views_constraints
file mkdir $sdc_dir
set drivers {}
foreach name [glob [file dirname $::env(SDC)]/${level}_*.sdc] {
  set source [open $name]
  set copy [open $sdc_dir/[file tail $name] w]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      lappend drivers $line
    } else {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_constraints $sdc_dir/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# Reference register of the port budgets at this corner, for timing runs on the model
# Its arrival is taken with the drivers back in place, as sign-off and a run on the model drive the clock.
foreach line $drivers {
  eval $line
}
set file [open $::env(REFERENCE_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lindex $words 2] ne "-reference_pin"} {
    error "no reference register for $name: $words"
  }
  set pin [lindex $words 3]
  lassign [rising_arrival $pin $name $corner] early late
  puts $file [format "reference %s %s: %s, early %.4f, late %.4f ns" $name $corner [get_full_name $pin] $early $late]
}
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
