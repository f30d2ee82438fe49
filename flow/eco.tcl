# Last hold and slew fixes on the routed design, timed on extracted wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_for_timing $report_dir/5_3_eco_before.spef
report_stage 5_3_eco_before

# What needs fixing
# Scan shift paths are checked too, with scan_en and test_mode free as in the
# earlier repairs.
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_misses 0
foreach corner $corners {
  if {[worst_slack -min -scene $corner] < $eco_hold_margin} {
    incr hold_misses
  }
}
set limit_share [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
set limit_misses [expr {$limit_share < $limit_margin / 100.0}]
puts [format "ECO: hold below %.2f ns at %d corners, worst slew or load %.0f%% below its limit" \
  $eco_hold_margin $hold_misses [expr {100 * $limit_share}]]

if {$hold_misses > 0 || $limit_misses} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$limit_misses} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Cells that stood before keep their places, so that only new and resized
  # cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Nets of new, resized or moved cells lose their wires and are routed again
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "ECO: $touched nets routed again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -verbose 1

  # Antennas on the new wires
  # The router cures antennas on the rerouted nets to the limits alone, so the
  # repair runs again with the route stage's margin.
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  check_placement -verbose
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -verbose 1
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def

extract_for_timing $report_dir/5_3_eco.spef
report_stage 5_3_eco
