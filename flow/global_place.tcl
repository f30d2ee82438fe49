# Global placement with the scan chains stitched, and the checks that gate it

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_3_grid.odb
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# First placement, for the spare clusters and the locations of the scan flops
global_placement -density $place_density
source $flow_dir/spare_cells.tcl
source $flow_dir/scan_stitch.tcl

# Timing-driven placement with the chains in
global_placement -timing_driven -skip_initial_place -density $place_density
global_connect

# Macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Constraints: every endpoint timed, every register clocked
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $setup_report] ne ""} {
  error "constraints leave gaps after global placement"
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $report_dir/3_1_gplace_setup.rpt
report_tns
report_wns

write_db $build_dir/3_1_gplace.odb
write_def $build_dir/3_1_gplace.def
write_verilog $build_dir/3_1_gplace.v
