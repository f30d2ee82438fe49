# Power grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 over the SRAMs

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
if {[llength $hard_blocks] == 0} {
  set die_width [microns [[$block getDieArea] dx]]
  set strap_pitch [expr {($die_width + $top_channel) / $straps_per_top_pitch}]
  set strap_offset [expr {$strap_pitch / 4}]
} else {
  # Pitch and offset of the partitions' own straps, read off the ground pins of
  # the westmost copy
  set west ""
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] >= 0
        && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
      set west $inst
    }
  }
  set centers {}
  foreach pin [[[$west getMaster] findMTerm VSS] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend centers [microns [expr {[[$west getBBox] xMin] + [$box xCenter]}]]
      }
    }
  }
  set centers [lsort -real -unique $centers]
  set strap_pitch [expr {[lindex $centers 1] - [lindex $centers 0]}]
  set strap_offset [expr {fmod([lindex $centers 0] - $core_x, $strap_pitch)}]
}

# The straps reach the die edge, where the top's straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross them
# and carry the supply to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_macros -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# The grid generator keeps the top's straps a spacing away from the partitions,
# so each strap that meets a partition strap is run on to the partition's edge.
set layer [[[ord::get_db] getTech] findLayer $strap_layer]
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  set edge [[$inst getBBox] yMin]
  foreach net_name {VDD VSS} {
    set pins {}
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq $strap_layer && [$box yMin] == 0} {
          lappend pins [expr {[[$inst getBBox] xMin] + [$box xMin]}]
        }
      }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[lsearch -exact $pins [$box xMin]] >= 0 && [$box yMax] < $edge
            && [$box yMax] > $edge - [um [expr {4 * $strap_width}]]} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMax] [$box xMax] $edge STRIPE
        }
      }
    }
  }
}

# Supply pins over the partitions
# The partitions' straps are their supply pins, which the top's abstract would
# hide. Each of them is carried as a strap and a pin of the top over its whole
# length, so that the chip's grid can meet the straps anywhere on the block.
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient], and its straps are only carried for R0"
  }
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set bterm [$block findBTerm $net_name]
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        set x1 [expr {$x0 + [$box xMin]}]
        set y1 [expr {$y0 + [$box yMin]}]
        set x2 [expr {$x0 + [$box xMax]}]
        set y2 [expr {$y0 + [$box yMax]}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_3_grid.odb
