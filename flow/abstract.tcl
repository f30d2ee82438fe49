# Views of the routed partition: LEF once, Liberty for the corner of this session

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_final.odb
set view_dir $::env(BLOCK_VIEWS)
file mkdir $view_dir

# Constraints without driving cells
# A driving cell at the inputs, the clock's too, would be counted into every
# arc of the model, so the views are timed from copies of the constraints
# without those lines.
set sdc_dir $build_dir/views_constraints
file mkdir $sdc_dir
foreach name [glob [file dirname $::env(SDC)]/${level}_*.sdc] {
  set source [open $name]
  set copy [open $sdc_dir/[file tail $name] w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_constraints $sdc_dir/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]

extract_for_timing $report_dir/views_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
