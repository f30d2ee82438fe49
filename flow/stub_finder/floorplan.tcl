# Stub finder floorplan: partition row over the top strip, pins on the south edge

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

# Die from the partition row and the aspect ratio
set partition [$db findMaster [lindex $hard_blocks 0]]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set partition_count [llength $partition_order]
set core_width [snap_up [expr {$partition_count * $partition_width \
  + ($partition_count - 1) * $partition_channel}] $site_width]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set core_height [expr {round(($die_width / $aspect_ratio - 2 * $die_margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

set fifo [$db findMaster $fifo_master]
set fifo_width [microns [$fifo getWidth]]
set fifo_height [microns [$fifo getHeight]]
set strip_height [expr {$core_height - $partition_height}]
puts [format "Floorplan: die %.2f x %.2f um (%.3f:1), strip %.2f um high" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_height]
if {$strip_height < $fifo_south_space + $fifo_height + $macro_halo + $partition_halo} {
  error "the strip is too low for the FIFOs"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# Partition row, flush with the north edge of the core
set x $die_margin_x
set y [expr {$die_margin_y + $core_height - $partition_height}]
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [$partition getName]} {
    error "no partition $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $partition_channel}]
}

# FIFOs, west to east, pins facing north
set fifos [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master} {
    if {![regexp {(u_fifo[01])[./]} [$inst getName] -> name]} {
      error "FIFO macro [$inst getName] has no FIFO in its name"
    }
    dict set fifos $name $inst
  }
}
set x [expr {$die_margin_x + $fifo_west_space}]
set y [expr {$die_margin_y + $fifo_south_space}]
foreach name $fifo_order {
  set inst [dict get $fifos $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $fifo_width + $fifo_gap}]
}

# The stub merges have no region of their own. Held in bands over the FIFOs,
# they left the tie, hold and repair cells that join no region packed along the
# bands' edges, which overflowed at global route. The timing-driven placer puts
# them beside the FIFOs' pins unaided.

# Keep-outs
# The rows in the channels between partitions are cut away, as the partitions'
# pins all face the strip.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq $fifo_master ? $macro_halo : $partition_halo}]
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([microns [$box xMin]] - $halo, [microns [$core xMin]])}] \
    [expr {max([microns [$box yMin]] - $halo, [microns [$core yMin]])}] \
    [expr {min([microns [$box xMax]] + $halo, [microns [$core xMax]])}] \
    [expr {min([microns [$box yMax]] + $halo, [microns [$core yMax]])}]]
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

source $flow_dir/pins.tcl

write_db $build_dir/2_1_floorplan.odb
