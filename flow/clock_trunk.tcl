# Clock trunks of the top, with the tree builder's leaves below their taps

set block [ord::get_db_block]
set trunk_cells {}
set leaf_nets {}
set chains [dict create]
set clock_pins [dict create]

# Trunk cells
# Each cell drives a new net of its own name with "_out" added, since Verilog
# keeps net and instance names in one scope.
proc trunk_cell {master name x y input} {
  global block trunk_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend trunk_cells $name
  return $output
}

# Repeaters every trunk_spacing along a vertical then horizontal run. A level
# of the tree can ask for more than its length needs, so that every branch of
# the level passes the same number of cells.
proc trunk_run {net x0 y0 x1 y1 name {count -1}} {
  global trunk_spacing trunk_buffer
  set dy [expr {$y1 - $y0}]
  set dx [expr {$x1 - $x0}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$count < 0} {
    set count [run_repeaters $length]
  }
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($dy)} {
      set x $x0
      set y [expr {$y0 + ($dy < 0 ? -$along : $along)}]
    } else {
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
      set y $y1
    }
    set net [trunk_cell $trunk_buffer ${name}_$index $x $y $net]
  }
  return $net
}

proc run_repeaters {length} {
  global trunk_spacing
  return [expr {max(0, int(ceil($length / $trunk_spacing - 1e-9)) - 1)}]
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Sinks of a net: clock pin, place and weight. A clock gate weighs as much as
# the sinks behind it.
proc sink_weight {iterm} {
  global clock_passing_cells
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_passing_cells $master]} {
    return 1
  }
  set weight 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr weight [sink_weight $load]
        }
      }
    }
  }
  return [expr {max(1, $weight)}]
}

proc centroid {sinks} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Sink groups by weighted bisection, to a fixed depth, along the longer side.
# A node is {group SINKS} or {split NODE NODE}.
proc bisect {sinks depth} {
  if {$depth == 0 || [llength $sinks] < 2} {
    return [list group $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  set running 0
  set cut 0
  foreach sink $sorted {
    incr running [lindex $sink 3]
    incr cut
    if {2 * $running >= $total} {
      break
    }
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [list split [bisect [lrange $sorted 0 $cut-1] [expr {$depth - 1}]] \
    [bisect [lrange $sorted $cut end] [expr {$depth - 1}]]]
}

proc node_sinks {node} {
  if {[lindex $node 0] eq "group"} {
    return [lindex $node 1]
  }
  return [concat {*}[lmap child [lrange $node 1 end] {node_sinks $child}]]
}

# Each level of the trunk splits a node in four, by two bisections
proc quarter {sinks levels} {
  if {$levels == 0 || [llength $sinks] < 4} {
    return [list group $sinks]
  }
  set node [list split]
  foreach half [lrange [bisect $sinks 1] 1 2] {
    foreach quarter [lrange [bisect [lindex $half 1] 1] 1 end] {
      lappend node [quarter [lindex $quarter 1] [expr {$levels - 1}]]
    }
  }
  return $node
}

# Repeaters that each level of the tree needs on its longest run
proc level_repeaters {node level counts_name} {
  upvar $counts_name counts
  if {[lindex $node 0] eq "group"} {
    return
  }
  lassign [centroid [node_sinks $node]] x y
  foreach child [lrange $node 1 end] {
    lassign [centroid [node_sinks $child]] cx cy
    set count [run_repeaters [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {![dict exists $counts $level] || [dict get $counts $level] < $count} {
      dict set counts $level $count
    }
    level_repeaters $child [expr {$level + 1}] counts
  }
}

# The net comes from a buffer at the node's centroid
proc trunk_tree {net node level counts name} {
  global trunk_buffer leaf_nets
  if {[lindex $node 0] eq "group"} {
    foreach sink [lindex $node 1] {
      move_sink [lindex $sink 0] $net
    }
    lappend leaf_nets [$net getName]
    return
  }
  lassign [centroid [node_sinks $node]] x y
  set side 0
  foreach child [lrange $node 1 end] {
    incr side
    lassign [centroid [node_sinks $child]] cx cy
    set run [trunk_run $net $x $y $cx $cy ${name}${side}_run [dict get $counts $level]]
    set out [trunk_cell $trunk_buffer ${name}$side $cx $cy $run]
    trunk_tree $out $child [expr {$level + 1}] $counts ${name}$side
  }
}

# Partition clock pins, a balanced tree along the row's south edge
proc trunk_partitions {net x y pins name} {
  global trunk_buffer partition_pin_clearance
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm px py
    set by [expr {$py - $partition_pin_clearance}]
    set run [trunk_run $net $x $y $px $by ${name}_run]
    move_sink $iterm [trunk_cell $trunk_buffer ${name}_pin $px $by $run]
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] side {0 1} {
    set cx [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / [llength $part]}]
    set run [trunk_run $net $x $y $cx $y ${name}${side}_run]
    set out [trunk_cell $trunk_buffer ${name}$side $cx $y $run]
    trunk_partitions $out $cx $y $part ${name}$side
  }
}

# Delay chains
# A chain runs from its input net to its output net through the given cells
# and ends on a trunk buffer, so the trunk beyond it sees a sharp edge. It is
# built anew whenever its cells change.
proc build_chain {name cells} {
  global block chains trunk_buffer
  lassign [dict get $chains $name] input output x y old masters closing
  foreach inst_name $old {
    set inst [$block findInst $inst_name]
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[$out getName] ne [$output getName]} {
      odb::dbNet_destroy $out
    }
  }
  set all $cells
  if {$closing} {
    lappend all $trunk_buffer
  }
  set names {}
  set net $input
  set row 0
  foreach master $all {
    set inst_name ${name}_$row
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    $inst setLocation [um $x] [um [expr {$y + 3.78 * $row}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$row == [llength $all] - 1} {
      [$inst findITerm X] connect $output
    } else {
      set net [odb::dbNet_create $block ${inst_name}_out]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
    }
    lappend names $inst_name
    incr row
  }
  dict set chains $name [list $input $output $x $y $names $cells $closing]
}

proc new_chain {name input x y} {
  global block chains
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  dict set chains $name [list $input $output $x $y {} {} 1]
  build_chain $name {}
  return $output
}

# A trim runs from the net ahead of a tap buffer to the buffer's input. It
# ends on its last delay cell, since the tap buffer restores the edge.
proc build_trim {tap cells} {
  global block chains
  set name ${tap}_trim
  if {[llength $cells] == 0} {
    return
  }
  if {![dict exists $chains $name]} {
    set inst [$block findInst $tap]
    set pin [$inst findITerm A]
    set input [$pin getNet]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $inst setDoNotTouch 0
    move_sink $pin $output
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    dict set chains $name [list $input $output [expr {[microns $x] - 5.0}] [microns $y] {} {} 0]
  }
  build_chain $name $cells
}

proc chain_cells {name} {
  global chains
  return [lindex [dict get $chains $name] 4]
}

proc chain_masters {name} {
  global chains
  return [lindex [dict get $chains $name] 5]
}

# Arrivals
# The mean of early and late rising arrival, as sign-off averages it
proc rising_middle {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins clock scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rising_middle $pin $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_pins {clock} {
  global block
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion delay of a partition from its timing view: the mean of the
# shortest and longest clock tree path at the pin's slew.
proc view_insertion {master pin_name scene slew} {
  set file [open $::env(BLOCK_VIEWS)/${master}_$scene.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in the $scene view of $master"
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0
        || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
        || [set table [string first "lu_table_template($template)" $text]] < 0
        || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
      error "no $kind at $pin_name in the $scene view of $master"
    }
    lappend paths [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$x <= [lindex $xs $index+1]} {
      break
    }
  }
  set x0 [lindex $xs $index]
  set x1 [lindex $xs $index+1]
  set y0 [lindex $ys $index]
  set y1 [lindex $ys $index+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Delay of each cell of the palette in a chain, by corner
proc palette_delays {name clock} {
  global corners trunk_delay_cells
  build_chain $name $trunk_delay_cells
  detailed_placement
  estimate_parasitics -placement
  set delays [dict create]
  set cells [chain_cells $name]
  foreach scene $corners {
    set before [rising_middle [get_pins [lindex $cells 0]/A] $clock $scene]
    foreach master $trunk_delay_cells inst_name [lrange $cells 0 end-1] {
      set after [rising_middle [get_pins $inst_name/X] $clock $scene]
      dict set delays $master $scene [expr {$after - $before}]
      set before $after
    }
  }
  return $delays
}

# Cells whose delays come closest to the wanted delay at every corner, then
# the fewest cells
proc choose_cells {wanted delays} {
  global trunk_delay_cells trunk_delay_counts corners
  set best {}
  set best_cost 1e9
  set choices {{}}
  foreach master $trunk_delay_cells limit $trunk_delay_counts {
    set next {}
    foreach choice $choices {
      for {set count 0} {$count <= $limit} {incr count} {
        lappend next [concat $choice $count]
      }
    }
    set choices $next
  }
  foreach choice $choices {
    set cost 0.0
    foreach scene $corners {
      set delay 0.0
      foreach master $trunk_delay_cells count $choice {
        set delay [expr {$delay + $count * [dict get $delays $master $scene]}]
      }
      set miss [expr {[dict get $wanted $scene] - $delay}]
      set cost [expr {$cost + $miss * $miss}]
    }
    set cost [expr {$cost + 1e-4 * [tcl::mathop::+ {*}$choice]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $choice
    }
  }
  set cells {}
  foreach master $trunk_delay_cells count $best {
    lappend cells {*}[lrepeat $count $master]
  }
  return $cells
}

# Register clock pins below a net, through the tree's buffers and the gates
proc net_registers {net_name} {
  global block clock_passing_cells
  set pins {}
  set front [list [$block findNet $net_name]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_passing_cells $master] || [string match sg13g2_buf_* $master]
            || [string match sg13g2_dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Delay of a chain's own delay cells, without its closing buffer
proc chain_measured {name clock scene} {
  set count [llength [chain_masters $name]]
  if {$count == 0} {
    return 0.0
  }
  set cells [chain_cells $name]
  return [expr {[rising_middle [get_pins [lindex $cells $count-1]/X] $clock $scene]
    - [rising_middle [get_pins [lindex $cells 0]/A] $clock $scene]}]
}

# Cells for a chain's wanted delay. The palette's delays are scaled by what
# the chain's present cells gave against them, since a cell slows with the
# next cell's load.
proc choose_chain {name wanted delays clock} {
  global corners
  set scaled [dict create]
  set scales [dict create]
  foreach scene $corners {
    set predicted [chain_delay [chain_masters $name] $delays $scene]
    set scale 1.0
    if {$predicted > 0.0} {
      set scale [expr {[chain_measured $name $clock $scene] / $predicted}]
    }
    dict set scaled $scene [expr {[dict get $wanted $scene] / $scale}]
    dict set scales $scene $scale
  }
  set cells [choose_cells $scaled $delays]
  set expected [dict create]
  foreach scene $corners {
    dict set expected $scene [expr {[dict get $scales $scene] * [chain_delay $cells $delays $scene]}]
  }
  return [list $cells $expected]
}

# Largest miss of the registers' mean arrival against the aim over the corners
proc aim_miss {registers clock} {
  global corners clock_arrival_aim
  set miss 0.0
  foreach scene $corners {
    set miss [expr {max($miss, abs([mean_arrival $registers $clock $scene]
      - [dict get $clock_arrival_aim $clock $scene]))}]
  }
  return $miss
}

proc chain_delay {cells delays scene} {
  set delay 0.0
  foreach master $cells {
    set delay [expr {$delay + [dict get $delays $master $scene]}]
  }
  return $delay
}

# Trunks
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set root_x [microns $port_x]
  set root_y [expr {[microns $port_y] + $trunk_root_clearance}]

  set pins {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend pins [list $iterm [microns $x] [microns $y]]
    } else {
      lappend sinks [list $iterm [microns $x] [microns $y] [sink_weight $iterm]]
    }
  }

  # Register groups
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  set levels [expr {max(0, int(ceil(log(double($total) / [dict get $clock_group_size $clock_name]) \
    / log(4.0) - 1e-9)))}]
  set tree [quarter $sinks $levels]
  set counts [dict create]
  level_repeaters $tree 0 counts
  lassign [centroid $sinks] tree_x tree_y

  # The common chain ends on the root buffer. Without partitions it stands
  # at the groups' centroid, and the port's own driver takes the wire there.
  if {[llength $pins] == 0} {
    set branch [new_chain trunk_${clock_name}_delay $port_net $tree_x $tree_y]
    trunk_tree $branch $tree 0 $counts trunk_${clock_name}_group
    puts "clock trunk $clock_name: [llength $sinks] sinks of weight $total in [expr {1 << (2 * $levels)}] groups"
    continue
  }
  set common [new_chain trunk_${clock_name}_delay $port_net $root_x $root_y]

  # Partitions
  set pins [lsort -real -index 1 $pins]
  set center_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set center_y [expr {[lindex $pins 0 2] - $partition_pin_clearance}]
  set branch [new_chain trunk_${clock_name}_partition_delay $common [expr {$root_x + 10.0}] $root_y]
  set run [trunk_run $branch $root_x $root_y $center_x $center_y trunk_${clock_name}_partition_run]
  set center [trunk_cell $trunk_buffer trunk_${clock_name}_partition $center_x $center_y $run]
  trunk_partitions $center $center_x $center_y $pins trunk_${clock_name}_partition
  dict set clock_pins $clock_name [lmap pin $pins {lindex $pin 0}]

  # Registers, through the balance chain at their centroid
  set run [trunk_run $common $root_x $root_y $tree_x $tree_y trunk_${clock_name}_register_run]
  set branch [new_chain trunk_${clock_name}_register_delay $run $tree_x $tree_y]
  trunk_tree $branch $tree 0 $counts trunk_${clock_name}_group
  puts "clock trunk $clock_name: [llength $pins] partition pins, [llength $sinks] sinks of weight $total\
    in [expr {1 << (2 * $levels)}] groups"
}
detailed_placement

# Leaves
# The tree builder builds below the taps, and below the clock gates that hang
# from them, which it would otherwise leave unbuffered. It balances a tree
# against the trees that stand behind its gates, but not against the trees
# that it builds in the same call, so the gates' own nets go first, the
# deepest first, and the taps last.
set levels [list $leaf_nets]
while {[llength [lindex $levels end]] > 0} {
  set next {}
  foreach net_name [lindex $levels end] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [dict exists $clock_passing_cells $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [[$output getNet] getName]
          }
        }
      }
    }
  }
  lappend levels $next
}
set_dont_touch [get_cells $trunk_cells]
foreach nets [lreverse [lrange $levels 0 end-1]] {
  estimate_parasitics -placement
  clock_tree_synthesis \
    -clk_nets [get_nets $nets] \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $leaf_buffer_distance \
    -max_skew $clock_max_skew \
    -no_tree_balance
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival
# The balance chain comes first: the registers' mean arrival meets that of
# the partitions' own registers, the pins' arrival plus the insertion that
# their views give. Then the common chain brings the registers to the aim.
# Each round sets the chains from the last one's figures.
set report [open $report_dir/4_cts_trunk.rpt w]
foreach clock_name [dict keys $clock_arrival_aim] {
  set registers [register_pins $clock_name]
  set common trunk_${clock_name}_delay
  set delays [palette_delays $common $clock_name]
  set partitions [dict exists $clock_pins $clock_name]
  foreach scene $corners {
    foreach master $trunk_delay_cells {
      puts $report [format "%s %s %s %.4f ns" $clock_name $scene $master [dict get $delays $master $scene]]
    }
  }

  # Groups whose leaves came out shorter wait for the latest one ahead of
  # their taps
  set group_arrival [dict create]
  foreach net_name $leaf_nets {
    if {[string match trunk_${clock_name}_* $net_name]} {
      set pins [net_registers $net_name]
      if {[llength $pins] > 0} {
        foreach scene $corners {
          dict set group_arrival $net_name $scene [mean_arrival $pins $clock_name $scene]
        }
      }
    }
  }
  set first [lindex $corners 0]
  set latest [lindex [lsort -real -decreasing [lmap {net_name figures} $group_arrival {
    dict get $figures $first}]] 0]
  dict for {net_name figures} $group_arrival {
    set wanted [dict create]
    foreach scene $corners {
      set latest_scene [tcl::mathfunc::max {*}[lmap {other values} $group_arrival {dict get $values $scene}]]
      dict set wanted $scene [expr {$latest_scene - [dict get $figures $scene]}]
    }
    set cells [choose_cells $wanted $delays]
    puts $report [format "%s group %s: %s, trim %s" $clock_name $net_name \
      [join [lmap scene $corners {format "%s %.4f" $scene [dict get $figures $scene]}] ", "] $cells]
    build_trim [string range $net_name 0 end-4] $cells
  }
  detailed_placement
  estimate_parasitics -placement

  for {set round 1} {$round <= $trunk_rounds} {incr round} {
    set figures [dict create]
    foreach scene $corners {
      set arrival [mean_arrival $registers $clock_name $scene]
      dict set figures $scene arrival $arrival
      set line [format "%s %s round %d: registers %.4f" $clock_name $scene $round $arrival]
      if {$partitions} {
        set pins [lmap iterm [dict get $clock_pins $clock_name] {
          get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set pin_arrival [mean_arrival $pins $clock_name $scene]
        set insertion 0.0
        foreach iterm [dict get $clock_pins $clock_name] pin $pins {
          set insertion [expr {$insertion + [view_insertion [[[$iterm getInst] getMaster] getName] \
            [[$iterm getMTerm] getName] $scene [get_property $pin slew_max_rise]]}]
        }
        set insertion [expr {$insertion / [llength $pins]}]
        set register_chain [chain_measured trunk_${clock_name}_register_delay $clock_name $scene]
        set partition_chain [chain_measured trunk_${clock_name}_partition_delay $clock_name $scene]
        dict set figures $scene register_chain $register_chain
        dict set figures $scene balance \
          [expr {$register_chain - $partition_chain + $pin_arrival + $insertion - $arrival}]
        append line [format ", partition pins %.4f, insertion %.4f, partition registers %.4f" \
          $pin_arrival $insertion [expr {$pin_arrival + $insertion}]]
      }
      puts $report [format "%s, aim %.4f" $line [dict get $clock_arrival_aim $clock_name $scene]]
    }

    # A positive balance delays the registers, a negative one the partitions
    set shift [dict create]
    foreach scene $corners {
      dict set shift $scene 0.0
    }
    if {$partitions} {
      set late [expr {[dict get $figures [lindex $corners 0] balance] >= 0 ? "register" : "partition"}]
      set early [expr {$late eq "register" ? "partition" : "register"}]
      set sign [expr {$late eq "register" ? 1.0 : -1.0}]
      set wanted [dict create]
      foreach scene $corners {
        dict set wanted $scene [expr {$sign * [dict get $figures $scene balance]}]
      }
      lassign [choose_chain trunk_${clock_name}_${late}_delay $wanted $delays $clock_name] cells expected
      build_chain trunk_${clock_name}_${late}_delay $cells
      build_chain trunk_${clock_name}_${early}_delay {}
      foreach scene $corners {
        set register_chain [expr {$late eq "register" ? [dict get $expected $scene] : 0.0}]
        dict set shift $scene [expr {$register_chain - [dict get $figures $scene register_chain]}]
      }
    }
    set wanted [dict create]
    foreach scene $corners {
      dict set wanted $scene [expr {[chain_measured $common $clock_name $scene]
        + [dict get $clock_arrival_aim $clock_name $scene] - [dict get $figures $scene arrival]
        - [dict get $shift $scene]}]
    }
    build_chain $common [lindex [choose_chain $common $wanted $delays $clock_name] 0]
    detailed_placement
    estimate_parasitics -placement
  }

  # Last steps on the common chain: one cell more, less or swapped, kept
  # while it brings the registers closer to the aim
  set best_cells [chain_masters $common]
  set best_miss [aim_miss $registers $clock_name]
  for {set step 0} {$step < $trunk_steps} {incr step} {
    set tries {}
    foreach master $trunk_delay_cells {
      lappend tries [concat $best_cells $master]
    }
    for {set index 0} {$index < [llength $best_cells]} {incr index} {
      lappend tries [lreplace $best_cells $index $index]
      foreach master $trunk_delay_cells {
        if {$master ne [lindex $best_cells $index]} {
          lappend tries [lreplace $best_cells $index $index $master]
        }
      }
    }
    set improved 0
    foreach cells $tries {
      build_chain $common $cells
      detailed_placement
      estimate_parasitics -placement
      set miss [aim_miss $registers $clock_name]
      if {$miss < $best_miss - 0.001} {
        set best_miss $miss
        set best_cells $cells
        set improved 1
      }
    }
    build_chain $common $best_cells
    detailed_placement
    estimate_parasitics -placement
    if {!$improved} {
      break
    }
  }
  foreach scene $corners {
    puts $report [format "%s %s final: registers %.4f" $clock_name $scene \
      [mean_arrival $registers $clock_name $scene]]
  }
  foreach name [dict keys $chains] {
    if {[string match trunk_${clock_name}_* $name]} {
      puts $report "$name: [chain_masters $name]"
    }
  }
}
close $report

# The repairs leave the trunk's cells alone. Its nets stay free, since the
# route stage puts antenna diodes on the partitions' clock pins.
set_dont_touch [get_cells trunk_*]
