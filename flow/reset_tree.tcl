# Reset trees of the top, built at placement and kept out of the later repairs

set block [ord::get_db_block]
set db [ord::get_db]
set reset_master [$db findMaster $reset_buffer]
set leaf_master [$db findMaster $reset_leaf_buffer]
if {$reset_master eq "NULL" || $leaf_master eq "NULL"} {
  error "reset buffers $reset_buffer and $reset_leaf_buffer are not in the library"
}
set repeat_distance [um $reset_repeat_distance]
set group_reach [um $reset_group_reach]

proc pin_xy {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [$pin getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [lrange [$pin getAvgXY] 1 2]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc partition_pin {iterm} {
  global hard_blocks
  expr {[lsearch -exact $hard_blocks [[[$iterm getInst] getMaster] getName]] >= 0}
}

proc transparent {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Loads of a net through buffers and delay cells, which are taken out on the way
proc take_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[transparent $inst] && ![$inst isDoNotTouch]} {
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        lappend loads {*}[take_loads $out]
        odb::dbNet_destroy $out
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Rows, for putting new cells on a legal row near a point
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [[$row getSite] getHeight]
}

proc place_near {inst xy} {
  global rows
  lassign $xy x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row x0 x1 row_y orient site
    set left [expr {$x0 + (int($x - $width / 2 - $x0) / $site) * $site}]
    set left [expr {min(max($left, $x0), $x1 - $width)}]
    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $left $row_y $orient]
    }
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

set made_cells {}
set made_nets {}
proc new_buffer {name master xy} {
  global block made_cells made_nets
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $xy
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  lappend made_cells $inst
  lappend made_nets $net
  return $inst
}

# Groups of at most limit points and at most reach wide, by halving along the
# longer side
proc split_points {points limit reach} {
  set count [llength $points]
  if {$count <= $limit && [span $points] <= $reach} {
    return [list $points]
  }
  if {$count == 1} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {($count * $first_parts + $parts - 1) / $parts}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  concat [split_points [lrange $sorted 0 $first_count-1] $limit $reach] \
    [split_points [lrange $sorted $first_count end] $limit $reach]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centre {points} {
  set count [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
}

# Trunk from a root buffer to its targets ({x y pin}), in their order
# Each target hangs on the buffer nearest to it among those that give it nearly
# the shortest way from the root, and buffers are repeated towards it, along
# the strip first, while it lies beyond reach. A buffer drives at most twice the
# repeat distance of wire, so that no switching neighbour can flip a long reset
# net, and keeps its last place for a repeater beside it, which takes over when
# the buffer is full.
proc grow_trunk {name root targets reach} {
  global reset_master reset_fanout repeat_distance group_reach
  set nodes [list [list $root [pin_xy [$root findITerm X]] 0 0 0]]
  set repeaters 0
  foreach target $targets {
    set xy [lrange $target 0 1]
    set open {}
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      lassign [lindex $nodes $index] inst node_xy way load wire
      if {$load < $reset_fanout} {
        lappend open [list $index [expr {$way + [distance $node_xy $xy]}] [distance $node_xy $xy]]
      }
    }
    set shortest [tcl::mathfunc::min {*}[lmap node $open {lindex $node 1}]]
    set best ""
    foreach node $open {
      lassign $node index way_there near
      if {$way_there <= $shortest + $group_reach && ($best eq "" || $near < [lindex $best 1])} {
        set best [list $index $near]
      }
    }
    set index [lindex $best 0]

    while 1 {
      lassign [lindex $nodes $index] inst node_xy way load wire
      set left [distance $node_xy $xy]
      set step [expr {$left <= $reach ? $left : min($repeat_distance, $left)}]
      if {$load == $reset_fanout - 1 || $wire + $step > 2 * $repeat_distance} {
        set step_xy $node_xy
      } elseif {$left <= $reach} {
        break
      } else {
        lassign $node_xy x y
        set along [expr {[lindex $xy 0] - $x}]
        if {abs($along) >= $step} {
          set step_xy [list [expr {$x + ($along > 0 ? $step : -$step)}] $y]
        } else {
          set across [expr {$step - abs($along)}]
          set step_xy [list [lindex $xy 0] [expr {$y + ([lindex $xy 1] > $y ? $across : -$across)}]]
        }
      }
      set repeater [new_buffer ${name}_$repeaters $reset_master $step_xy]
      incr repeaters
      [$repeater findITerm A] connect [[$inst findITerm X] getNet]
      set hop [distance $node_xy $step_xy]
      lset nodes $index [list $inst $node_xy $way [expr {$load + 1}] [expr {$wire + $hop}]]
      lappend nodes [list $repeater $step_xy [expr {$way + $hop}] 0 0]
      set index [expr {[llength $nodes] - 1}]
    }
    [lindex $target 2] connect [[$inst findITerm X] getNet]
    lset nodes $index [list $inst $node_xy $way [expr {$load + 1}] [expr {$wire + $left}]]
  }
  return $repeaters
}

# One tree
# The partitions' pins get a trunk of their own, which carries nothing else, so
# that their reset arrives early. Each pin has a driver below its partition's
# halo. The register loads are grouped level by level under buffers at the
# groups' centres, as long as a level's groups stay within the group reach and
# halve the count, and a second trunk joins the top groups.
proc build_tree {label driver root_net loads} {
  global reset_master leaf_master reset_fanout repeat_distance group_reach partition_halo row_height made_nets
  set prefix reset_$label
  set driver_xy [pin_xy $driver]
  lappend made_nets $root_net

  # Partition pins
  set pins {}
  set cells {}
  foreach load $loads {
    set inst [$load getInst]
    if {[partition_pin $load]} {
      lassign [pin_xy $load] x y
      set y [expr {[[$inst getBBox] yMin] - [um $partition_halo] - $row_height}]
      set pin_driver [new_buffer ${prefix}_[$inst getName] $reset_master [list $x $y]]
      $load connect [[$pin_driver findITerm X] getNet]
      lappend pins [list {*}[pin_xy [$pin_driver findITerm A]] [$pin_driver findITerm A]]
    } else {
      lappend cells [list {*}[pin_xy $load] $load]
    }
  }
  set pin_repeaters 0
  if {[llength $pins] > 0} {
    set root [new_buffer ${prefix}_pins $reset_master $driver_xy]
    [$root findITerm A] connect $root_net
    set pins [lsort -command [list apply {{xy a b} {
      expr {[distance $xy $a] - [distance $xy $b]}}} [pin_xy [$root findITerm X]]] $pins]
    set pin_repeaters [grow_trunk ${prefix}_pins $root $pins $repeat_distance]
  }

  # Register groups
  set level 0
  set buffers 0
  while {[llength $cells] > $reset_fanout} {
    set groups [split_points $cells $reset_fanout $group_reach]
    if {$level > 0 && 2 * [llength $groups] > [llength $cells]} {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      set master [expr {$level == 0 ? $leaf_master : $reset_master}]
      set inst [new_buffer ${prefix}_group${level}_$index $master [centre $group]]
      set net [[$inst findITerm X] getNet]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend next [list {*}[pin_xy [$inst findITerm A]] [$inst findITerm A]]
      incr index
      incr buffers
    }
    set cells $next
    incr level
  }
  set repeaters 0
  if {[llength $cells] > 0} {
    set root [new_buffer ${prefix}_root $reset_master $driver_xy]
    [$root findITerm A] connect $root_net
    set cells [lsort -command [list apply {{xy a b} {
      expr {[distance $xy $a] - [distance $xy $b]}}} [pin_xy [$root findITerm X]]] $cells]
    set repeaters [grow_trunk ${prefix}_trunk $root $cells $group_reach]
  }

  puts [format "Reset tree %s: %d loads, %d partition pins on %d repeaters, %d group buffers on %d levels,\
    %d trunk repeaters" $label [llength $loads] [llength $pins] $pin_repeaters $buffers $level $repeaters]
}

# Roots
# A reset pin's loads include the data pins of the test-mode bypass muxes of
# its synchronizers, and each mux output is a reset of its own. A tree is
# named after the pin, or after the synchronizer behind its mux.
set trees {}
foreach port $reset_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no reset pin $port"
  }
  set net [$bterm getNet]
  set loads [take_loads $net]
  lappend trees [list $port $bterm $net $loads]
  foreach load $loads {
    set inst [$load getInst]
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set label [$inst getName]
    foreach data {A0 A1} {
      set data_net [[$inst findITerm $data] getNet]
      if {$data_net eq "NULL"} {
        continue
      }
      set source [net_driver $data_net]
      while {![string match "*dbBTerm*" $source] && $source ne "NULL" && [transparent [$source getInst]]} {
        set source [net_driver [[[$source getInst] findITerm A] getNet]]
      }
      if {$source ne "NULL" && ![string match "*dbBTerm*" $source]
          && [regexp {^(u_\w+)\.} [[$source getInst] getName] -> owner]} {
        set label [string map {u_ ""} $owner]
      }
    }
    set out [$inst findITerm X]
    set out_net [$out getNet]
    lappend trees [list $label $out $out_net [take_loads $out_net]]
  }
}

foreach tree $trees {
  build_tree {*}$tree
}

# The designed nets and cells are left alone by every later repair and by
# sizing recovery. A partition pin's own net stays free, because the route
# stage connects an antenna diode to it.
foreach net $made_nets {
  set stub 0
  foreach iterm [$net getITerms] {
    if {[partition_pin $iterm]} {
      set stub 1
    }
  }
  if {!$stub} {
    $net setDoNotTouch 1
  }
}
foreach inst $made_cells {
  $inst setDoNotTouch 1
}
puts "Reset trees: [llength $trees] trees, [llength $made_cells] buffers, kept as they are"
