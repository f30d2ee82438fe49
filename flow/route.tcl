# Global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Antenna diodes at the partitions
# The partitions' views carry no gate areas, so the checker cannot see the gates
# inside a partition that a top wire reaches. Each partition input, and each
# top gate that a partition output drives, gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation $x [expr {min($y, [[$inst getBBox] yMin] - [um $partition_halo])}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes > 0} {
  puts "Antenna diodes at the partitions: $diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

# Global route
# Overflow is read off the final congestion table, so that the database and the
# reports are written before an overflow stops the stage.
tee -variable route_messages [list global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_messages -> overflow]} {
  error "global route printed no congestion table"
}
puts "global_route_overflow $overflow"
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide
if {$overflow > 0} {
  error "global route ends with overflow on $overflow gcell edges"
}
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit
}

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement -verbose

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -verbose 1

# Antennas on the detailed routes
# The router's own cure at the end of detailed routing works to the rules'
# limits, with no margin, and the global-route repair above leaves to it every
# net that a bridge can cure. The repair therefore runs again on the detailed
# routes with the margin, and the diodes it adds are then routed.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement -verbose
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/5_2_route_antenna.rpt]
puts "antenna_violations $antenna_violations"

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
