# Hand-off views of the routed top at the corner of this session: its timing model, and in the slow session its
# abstract

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_final.odb
set out_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $build_dir/handoff
file mkdir $out_dir $work_dir

# Parasitics for the timing model
extract_for_timing $work_dir/${level}_$corner.spef

# The partition's own timing model and abstract are the ones the top was built and signed off with, and are
# copied by the make rules.
if {[llength $hard_blocks] == 0} {
  exit
}

# Constraints without driving cells
# As for the partition's views, a driving cell at the inputs would be counted into every arc of the model.
set sdc_dir $work_dir/constraints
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

# Timing model, on the nominal parasitics as the partition's
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
