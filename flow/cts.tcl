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
  set tree_options {}
  if {[info exists clock_tree_options]} {
    set tree_options $clock_tree_options
  }
  clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew \
    {*}$tree_options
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

# Power recovery
# Setup slack above the level's margin is given to smaller cells. The reset
# trees, from the reset pins or synchronizers to every reset pin, are held as
# they are: their shift-mode arrival is timed in full only flat at the top, so
# a slower tree would not be seen here.
if {$power_recovery_paths > 0} {
  set block [ord::get_db_block]
  set sequential_masters [dict create]
  foreach library_cell [get_lib_cells */*] {
    if {[get_property $library_cell is_sequential]} {
      dict set sequential_masters [get_name $library_cell] 1
    }
  }
  set front {}
  foreach inst [$block getInsts] {
    set is_block [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin in {RESET_B SET_B} || ($is_block && [string match rst_* $pin]))} {
        lappend front [$iterm getNet]
      }
    }
  }
  set reset_nets [dict create]
  set reset_cells [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $reset_nets $net]} {
        continue
      }
      dict set reset_nets $net 1
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        continue
      }
      set inst [$driver getInst]
      dict set reset_cells $inst 1
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $sequential_masters [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  set held {}
  foreach object [concat [dict keys $reset_nets] [dict keys $reset_cells]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  puts "Power recovery: [dict size $reset_nets] reset nets and [dict size $reset_cells] of their drivers held"
  repair_timing -recover_power $power_recovery_paths -setup_margin $power_recovery_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
}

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
