# Event partition floorplan: macro stack over the logic, pins on the south edge

source [file join [file dirname [info script]] .. common.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Core size
# Every flop is counted as its scan twin, so that the core is at the starting
# utilization once the swap that follows this stage is done.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set bank_cell [$db findMaster $bank_master]
set macro_width [microns [$bank_cell getWidth]]
set macro_height [microns [$bank_cell getHeight]]
set core_width [snap_up [expr {$macro_width + 2 * $macro_end_width}] $site_width]
# The outline is frozen, so the core keeps its height and the utilization
# follows the netlist. check-floorplan holds it within half a point of 53%.
set core_height $core_height_frozen
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# Vote memory banks
# From north to south: bank_1_0 R0, channel, bank_0_0 MX, bank_1_1 R0, channel,
# bank_0_1 MX, so that each parity's banks face each other across its channel.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {![regexp {u_bank_([01])_([01])} [$inst getName] -> event parity]} {
      error "bank macro [$inst getName] has no event and parity in its name"
    }
    dict set banks $event$parity $inst
  }
}
if {[dict size $banks] != 4} {
  error "expected 4 vote memory banks, found [dict size $banks]"
}

set macro_x [snap_down [expr {$die_margin_x + ($core_width - $macro_width) / 2}] $site_width]
set y [expr {$die_margin_y + $core_height}]
foreach {bank orient space_below} [list \
  10 R0 $bank_channel_height \
  00 MX $bank_pair_gap \
  11 R0 $bank_channel_height \
  01 MX 0.0] {
  set y [snap_down [expr {$y - $macro_height}] 0.005]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y - $space_below}]
}

# Keep-outs
# The rows beside the macro stack are cut up to the core edges, which leaves
# the two ends as routing channels.
set core [$block getCoreArea]
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([microns [$box xMin]] - $macro_halo, [microns [$core xMin]])}] \
    [expr {max([microns [$box yMin]] - $macro_halo, [microns [$core yMin]])}] \
    [expr {min([microns [$box xMax]] + $macro_halo, [microns [$core xMax]])}] \
    [expr {min([microns [$box yMax]] + $macro_halo, [microns [$core yMax]])}]]
}
cut_rows -halo_width_x [expr {$macro_x - $die_margin_x + $site_width}] -halo_width_y $macro_halo

# The channels' rows run on into the end columns, where the placer would put
# cells in the mouths of the channels, across the north-south wires. The end
# columns are kept free of cells over the whole height of the stack.
set stack_bottom [expr {$y - $macro_halo}]
foreach {x0 x1} [list \
  [microns [$core xMin]] [expr {$macro_x - $macro_halo}] \
  [expr {$macro_x + $macro_width + $macro_halo}] [microns [$core xMax]]] {
  create_blockage -region [list $x0 $stack_bottom $x1 [microns [$core yMax]]]
}

source $flow_dir/pins.tcl

write_db $build_dir/2_1_floorplan.odb
