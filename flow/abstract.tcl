# Abstract of a placed level: LEF once, Liberty for the corner of this session

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_2_place.odb
set view_dir $build_dir/abstract
file mkdir $view_dir

# A driving cell at the inputs would be counted into every arc of the model,
# so the view is timed with ideal drivers in its place.
read_constraints $::env(SDC)
set_drive 0 [all_inputs]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
