# Spare cell clusters, one lattice a clock domain, laid out after the first placement and before the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set register_masters [dict values $scan_twin]

# Registers and their clock domains
set registers {}
set domain_counts [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $register_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set domain [clock_source [$inst findITerm CLK]]
  lappend registers [list $inst [microns [$box xCenter]] [microns [$box yCenter]] $domain]
  dict incr domain_counts $domain
}
if {[llength $registers] == 0} {
  error "no registers to lay spare cells out for"
}
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_counts] 0]

# Reset of a domain: the net that most of its registers are reset from, taken
# back through buffers to the cell that makes it
proc reset_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set domain_nets [dict create]
foreach domain [dict keys $domain_counts] {
  set roots [dict create]
  foreach register $registers {
    if {[lindex $register 3] ne $domain} {
      continue
    }
    set net [[[lindex $register 0] findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict incr roots [[reset_root $net] getName]
    }
  }
  if {[dict size $roots] == 0} {
    error "registers of $domain have no reset"
  }
  set reset [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]]
  set clock [[$block findBTerm $domain] getNet]
  dict set domain_nets $domain [list $clock $reset]
  puts "Spare cells: $domain, [dict get $domain_counts $domain] registers, reset [$reset getName]"
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net for the spare flops"
}

# Cluster footprint
# The cells are dealt to spare_rows rows, widest first onto the shortest row,
# with the ties spread evenly over the rows; every input is tied to the nearest
# tie that has fanout left.
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  break
}
set cells {}
set inputs 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master $index]
    if {[lsearch -exact $register_masters $master_name] >= 0} {
      incr inputs
    } elseif {$master_name ne $spare_gate} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr inputs
        }
      }
    }
  }
}
if {[lsearch -exact $spare_mix $spare_gate] < 0} {
  error "spare clock gate $spare_gate is not in the spare mix"
}
set tie_master [$db findMaster $spare_tie]
set ties_needed [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set ties_per_row [expr {($ties_needed + $spare_rows - 1) / $spare_rows}]

set row_cells [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $cells] {
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[lindex $cell 0] getWidth]}]
}
set footprint {}
set block_width 0
for {set row 0} {$row < $spare_rows} {incr row} {
  set members [lindex $row_cells $row]
  for {set tie $ties_per_row} {$tie > 0} {incr tie -1} {
    set members [linsert $members [expr {$tie * [llength $members] / ($ties_per_row + 1)}] \
      [list $tie_master [expr {$row * $ties_per_row + $tie - 1}]]]
  }
  set x 0
  foreach cell $members {
    lappend footprint [list {*}$cell $x $row]
    incr x [[lindex $cell 0] getWidth]
  }
  set block_width [expr {max($block_width, $x)}]
}
set block_height [expr {$spare_rows * $row_height}]

# Cell centres: their box in the block, and the farthest from its middle
set centres_x [lmap cell $footprint {expr {[lindex $cell 2] + [[lindex $cell 0] getWidth] / 2.0}}]
set centre_box [list [tcl::mathfunc::min {*}$centres_x] [expr {$row_height / 2.0}] \
  [tcl::mathfunc::max {*}$centres_x] [expr {$block_height - $row_height / 2.0}]]
set extent 0
foreach cell $footprint centre_x $centres_x {
  set dx [expr {abs($centre_x - $block_width / 2.0)}]
  set dy [expr {abs(([lindex $cell 3] + 0.5) * $row_height - $block_height / 2.0)}]
  set extent [expr {max($extent, $dx + $dy)}]
}
set extent [microns $extent]

# Free room in each row, less blockages, fixed cells and macros
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getOrigin]]
}
set level_ys [lsort -integer [dict keys $levels]]
set free [dict create]
foreach y $level_ys {
  set spans {}
  foreach segment [lsort -integer -index 0 [dict get $levels $y]] {
    lappend spans [lrange $segment 0 1]
  }
  dict set free $y $spans
}

proc subtract_box {box_x0 box_y0 box_x1 box_y1} {
  global free level_ys row_height
  foreach y $level_ys {
    if {$y >= $box_y1 || $y + $row_height <= $box_y0} {
      continue
    }
    set spans {}
    foreach span [dict get $free $y] {
      lassign $span a b
      if {$b <= $box_x0 || $a >= $box_x1} {
        lappend spans $span
        continue
      }
      if {$a < $box_x0} {
        lappend spans [list $a $box_x0]
      }
      if {$b > $box_x1} {
        lappend spans [list $box_x1 $b]
      }
    }
    dict set free $y $spans
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  subtract_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    subtract_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest free place of a cluster's block to a point, as {x y} in database units
proc nearest_place {target_x target_y} {
  global free level_ys row_height block_width block_height spare_rows site_width levels
  set best ""
  set count [llength $level_ys]
  for {set first 0} {$first + $spare_rows <= $count} {incr first} {
    set y [lindex $level_ys $first]
    if {[lindex $level_ys [expr {$first + $spare_rows - 1}]] != $y + ($spare_rows - 1) * $row_height} {
      continue
    }
    set distance_y [expr {abs($y + $block_height / 2.0 - $target_y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} {
      continue
    }
    # Spans free in every row of the block
    set spans [dict get $free $y]
    for {set row 1} {$row < $spare_rows} {incr row} {
      set next {}
      foreach span $spans {
        foreach other [dict get $free [lindex $level_ys [expr {$first + $row}]]] {
          set a [expr {max([lindex $span 0], [lindex $other 0])}]
          set b [expr {min([lindex $span 1], [lindex $other 1])}]
          if {$a < $b} {
            lappend next [list $a $b]
          }
        }
      }
      set spans $next
    }
    set origin_x [lindex [lindex [dict get $levels $y] 0] 3 0]
    foreach span $spans {
      lassign $span a b
      set low [expr {$origin_x + int(ceil(double($a - $origin_x) / $site_width)) * $site_width}]
      set high [expr {$origin_x + int(floor(double($b - $block_width - $origin_x) / $site_width)) * $site_width}]
      if {$high < $low} {
        continue
      }
      set want [expr {$target_x - $block_width / 2.0}]
      set x [expr {$origin_x + int(round(($want - $origin_x) / $site_width)) * $site_width}]
      set x [expr {min($high, max($low, $x))}]
      set distance [expr {abs($x + $block_width / 2.0 - $target_x) + $distance_y}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "no free room for a spare cluster near [microns $target_x] [microns $target_y] um"
  }
  return [lrange $best 1 2]
}

# Farthest cell centre of a cluster placed at x y from a point, in microns
proc cluster_distance {place point_x point_y} {
  global centre_box
  lassign $place x y
  lassign $centre_box low_x low_y high_x high_y
  set box_x0 [microns [expr {$x + $low_x}]]
  set box_x1 [microns [expr {$x + $high_x}]]
  set box_y0 [microns [expr {$y + $low_y}]]
  set box_y1 [microns [expr {$y + $high_y}]]
  return [expr {max(abs($point_x - $box_x0), abs($point_x - $box_x1))
    + max(abs($point_y - $box_y0), abs($point_y - $box_y1))}]
}

proc worst_distance {place members} {
  set worst 0.0
  foreach register $members {
    set worst [expr {max($worst, [cluster_distance $place [lindex $register 1] [lindex $register 2]])}]
  }
  return $worst
}

# Lattice of each clock domain, the largest first
# A lattice cell of w by h keeps every point within w/2 + h/2 of its centre,
# so the cells are sized until that plus the cluster's extent and the margin
# stays within the reach, with the fewest cells. Every domain gets a lattice of
# its own registers, so a register counts only clusters of its own clock.
proc lattice_cell {x y} {
  global x0 y0 pitch_x pitch_y columns rows
  set i [expr {min($columns - 1, max(0, int(($x - $x0) / $pitch_x)))}]
  set j [expr {min($rows - 1, max(0, int(($y - $y0) / $pitch_y)))}]
  return [expr {$j * $columns + $i}]
}

set limit [expr {$spare_reach - $spare_margin - $extent}]
set bound [expr {$spare_reach - $spare_margin}]
set places {}
set lattices {}
foreach domain [dict keys [lsort -integer -decreasing -stride 2 -index 1 $domain_counts]] {
  set own [lsearch -all -inline -exact -index 3 $registers $domain]
  set xs [lmap register $own {lindex $register 1}]
  set ys [lmap register $own {lindex $register 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1.0)}]
  set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1.0)}]
  set best ""
  for {set columns 1} {$columns <= 200} {incr columns} {
    set half_x [expr {$span_x / (2.0 * $columns)}]
    if {$half_x >= $limit} {
      continue
    }
    set rows [expr {max(1, int(ceil($span_y / (2.0 * ($limit - $half_x)) - 1e-9)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set pitch_x [expr {$span_x / $columns}]
  set pitch_y [expr {$span_y / $rows}]
  puts [format "Spare cells: $domain registers over %.1f x %.1f um, cluster %.2f x %.2f um with extent %.1f um,\
    lattice %d x %d at %.1f x %.1f um, half-diagonal %.1f of %.1f um" \
    $span_x $span_y [microns $block_width] [microns $block_height] $extent $columns $rows $pitch_x $pitch_y \
    [expr {($pitch_x + $pitch_y) / 2}] $limit]
  lappend lattices [format "%s lattice %d x %d, pitch %.1f x %.1f um" $domain $columns $rows $pitch_x $pitch_y]

  # Registers and logic of each lattice cell
  # The largest domain moves its clusters towards all the logic of a lattice
  # cell, by area, and the others towards their own registers there.
  set cell_registers [dict create]
  foreach register $own {
    dict lappend cell_registers [lattice_cell [lindex $register 1] [lindex $register 2]] $register
  }
  set cell_logic [dict create]
  if {$domain eq $main_domain} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set x [microns [$box xCenter]]
      set y [microns [$box yCenter]]
      set key [lattice_cell $x $y]
      if {![dict exists $cell_logic $key]} {
        dict set cell_logic $key {0.0 0.0 0.0}
      }
      lassign [dict get $cell_logic $key] sum sum_x sum_y
      dict set cell_logic $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
    }
  } else {
    dict for {key members} $cell_registers {
      set sum_x [tcl::mathop::+ {*}[lmap register $members {lindex $register 1}]]
      set sum_y [tcl::mathop::+ {*}[lmap register $members {lindex $register 2}]]
      dict set cell_logic $key [list [llength $members] $sum_x $sum_y]
    }
  }

  # Each cluster moves from its lattice point towards the centre of its logic,
  # as far as it keeps the registers of its lattice cell within the reach less
  # the margin.
  foreach key [lsort -integer [dict keys $cell_registers]] {
    set i [expr {$key % $columns}]
    set j [expr {$key / $columns}]
    set lattice_x [expr {$x0 + ($i + 0.5) * $pitch_x}]
    set lattice_y [expr {$y0 + ($j + 0.5) * $pitch_y}]
    set members [dict get $cell_registers $key]
    if {[dict exists $cell_logic $key]} {
      lassign [dict get $cell_logic $key] sum sum_x sum_y
      set center_x [expr {$sum_x / $sum}]
      set center_y [expr {$sum_y / $sum}]
    } else {
      set center_x $lattice_x
      set center_y $lattice_y
    }
    set chosen ""
    foreach share {1.0 0.75 0.5 0.25 0.0} {
      set place [nearest_place [um [expr {$lattice_x + $share * ($center_x - $lattice_x)}]] \
        [um [expr {$lattice_y + $share * ($center_y - $lattice_y)}]]]
      set worst [worst_distance $place $members]
      if {$chosen eq "" || $worst < [lindex $chosen 1]} {
        set chosen [list $place $worst $share]
      }
      if {$worst <= $bound} {
        set chosen [list $place $worst $share]
        break
      }
    }
    lassign $chosen place worst share
    lassign $place x y
    subtract_box [expr {$x - 2 * $site_width}] $y [expr {$x + $block_width + 2 * $site_width}] [expr {$y + $block_height}]
    lappend places [list $place $domain $key $share]
  }

  # Registers out of reach of every cluster of their domain get a cluster of
  # their own, at the worst of them first
  for {set round 0} {$round < 20} {incr round} {
    set worst ""
    foreach register $own {
      set nearest ""
      foreach item [lsearch -all -inline -exact -index 1 $places $domain] {
        set distance [cluster_distance [lindex $item 0] [lindex $register 1] [lindex $register 2]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$worst eq "" || $nearest > [lindex $worst 0]} {
        set worst [list $nearest $register]
      }
    }
    lassign $worst worst_reach register
    if {$worst_reach <= $bound} {
      break
    }
    puts [format "Spare cells: [[lindex $register 0] getName] is %.1f um from a $domain cluster, one is added" \
      $worst_reach]
    set place [nearest_place [um [lindex $register 1]] [um [lindex $register 2]]]
    lassign $place x y
    subtract_box [expr {$x - 2 * $site_width}] $y [expr {$x + $block_width + 2 * $site_width}] [expr {$y + $block_height}]
    lappend places [list $place $domain -1 0.0]
  }
  if {$worst_reach > $bound} {
    error [format "spare clusters leave a $domain register %.1f um away, over %.1f um" $worst_reach $bound]
  }
}

# Cells, wired and fixed in place
set spare_report [open $report_dir/3_1_gplace_spares.rpt w]
puts $spare_report [format "cluster %.2f x %.2f um, extent %.1f um" [microns $block_width] [microns $block_height] $extent]
foreach line $lattices {
  puts $spare_report $line
}
set touch {}
set number 0
foreach item $places {
  lassign $item place domain key share
  lassign $place x y
  lassign [dict get $domain_nets $domain] clock reset
  set prefix [format "spare_%s_%02d" [string map {clk_ ""} $domain] $number]
  incr number

  set ties {}
  set made {}
  foreach cell $footprint {
    lassign $cell master index offset row
    set level_y [expr {$y + $row * $row_height}]
    set segment [lindex [dict get $levels $level_y] 0]
    set name [format "%s_%s_%d" $prefix [string map {sg13g2_ ""} [$master getName]] $index]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $segment 2]
    $inst setLocation [expr {$x + $offset}] $level_y
    $inst setPlacementStatus FIRM
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm L_LO] connect $net
      lappend ties [list $net $offset $row $spare_tie_fanout]
      lappend touch $name "${name}_net"
    } else {
      lappend made [list $inst $offset $row]
    }
  }

  # Clock gate of the cluster's flops
  # The gate's enable is held low by the cluster's first flop, not by a tie,
  # because the timer takes a tied enable for a constant and leaves the flops
  # behind it unclocked in function mode. That flop resets low and loads its
  # tied-low D whenever the gate opens, so the gate closes again by itself.
  set gate "NULL"
  set holder "NULL"
  foreach cell $made {
    set inst [lindex $cell 0]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $spare_gate} {
      set gate $inst
    } elseif {[lsearch -exact $register_masters $master_name] >= 0 && [string match *_0 [$inst getName]]} {
      set holder $inst
    }
  }
  if {$gate eq "NULL" || $holder eq "NULL"} {
    error "$prefix has no clock gate or no first flop"
  }
  set gated_clock [odb::dbNet_create $block "${prefix}_gclk"]
  set enable [odb::dbNet_create $block "${prefix}_enable"]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm GCLK] connect $gated_clock
  [$holder findITerm Q] connect $enable

  foreach cell $made {
    lassign $cell inst offset row
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $register_masters $master_name] >= 0} {
      [$inst findITerm CLK] connect $gated_clock
      [$inst findITerm RESET_B] connect $reset
      [$inst findITerm SCE] connect $scan_enable
      set tied {D}
    } elseif {$master_name eq $spare_gate} {
      set tied {}
    } else {
      lappend touch [$inst getName]
      set tied {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied [[$iterm getMTerm] getName]
        }
      }
    }
    foreach pin $tied {
      set nearest -1
      set nearest_distance 0
      for {set tie 0} {$tie < [llength $ties]} {incr tie} {
        lassign [lindex $ties $tie] net tie_offset tie_row left
        set distance [expr {abs($tie_offset - $offset) + abs($tie_row - $row) * $row_height}]
        if {$left > 0 && ($nearest < 0 || $distance < $nearest_distance)} {
          set nearest $tie
          set nearest_distance $distance
        }
      }
      if {$nearest < 0} {
        error "ties of $prefix have no fanout left"
      }
      [$inst findITerm $pin] connect [lindex $ties $nearest 0]
      lset ties $nearest 3 [expr {[lindex $ties $nearest 3] - 1}]
    }
  }
  puts $spare_report [format "%s %s lattice cell %d, moved %.0f%% towards its logic, at %.2f %.2f um" \
    $prefix $domain $key [expr {100 * $share}] [microns [expr {$x + $block_width / 2}]] \
    [microns [expr {$y + $block_height / 2}]]]
}
close $spare_report

# The logic cells and ties keep their cells and wiring. The clock gates and
# flops stay free, so that the tree builder can hang them on the clock tree.
set_dont_touch $touch
puts "Spare cells: [llength $places] clusters of [llength $footprint] cells"
