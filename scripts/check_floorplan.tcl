# Floorplan and scan targets, held against a placed level and its flow settings

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/flow/$level/settings.tcl

# The specification's widest channel between partitions and largest fanout
set channel_limit 25.0
set fanout_limit 8

# Cells that pass a clock on, with the pin that takes it
set clock_passing_cells {
  sg13g2_slgcp_1 CLK
  sg13g2_lgcp_1  CLK
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block_name $hard_blocks {
  read_lef $::env(BLOCK_VIEWS)/$block_name.lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc glob_pattern {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Core from the die and the flow's margins
set core_x0 [expr {[microns [$die xMin]] + $die_margin_x}]
set core_y0 [expr {[microns [$die yMin]] + $die_margin_y}]
set core_x1 [expr {[microns [$die xMax]] - $die_margin_x}]
set core_y1 [expr {[microns [$die yMax]] - $die_margin_y}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization at the floorplan
if {$level eq "event_partition"} {
  set file [open $::env(FLOORPLAN_DEF)]
  set area 0.0
  set section ""
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section ""
    } elseif {$section eq "components" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "floorplan cell $name has an unknown master $master"
      }
      set area [expr {$area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "no components in $::env(FLOORPLAN_DEF)"
  }
  set utilization [expr {$area / $core_area}]
  puts [format "floorplan utilization %.2f%%" [expr {100 * $utilization}]]
  if {abs($utilization - $core_utilization) > 0.005} {
    fail [format "floorplan utilization %.2f%% is not %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $core_utilization}]]
  }
}

# Macro placement
if {$level eq "event_partition"} {
  set banks [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master
        && [regexp {u_bank_([01])_([01])} [$inst getName] -> event parity]} {
      dict set banks $event$parity $inst
    }
  }
  if {[dict size $banks] != 4} {
    fail "[dict size $banks] vote memory banks, not 4"
  }
  set previous ""
  foreach bank {10 00 11 01} orient {R0 MX R0 MX} {
    if {![dict exists $banks $bank]} {
      continue
    }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "macro [$inst getName] is [$inst getOrient], planned $orient"
    }
    if {[microns [$box xMin]] - $core_x0 < $macro_end_width - 0.5
        || $core_x1 - [microns [$box xMax]] < $macro_end_width - 0.5} {
      fail "macro [$inst getName] leaves less than $macro_end_width um at an end"
    }
    if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
      fail "macro [$inst getName] is not south of [$previous getName]"
    }
    set previous $inst
  }
  foreach parity {0 1} {
    if {[dict exists $banks 1$parity] && [dict exists $banks 0$parity]} {
      set channel [microns [expr {[[[dict get $banks 1$parity] getBBox] yMin] \
        - [[[dict get $banks 0$parity] getBBox] yMax]}]]
      if {![near $channel $bank_channel_height]} {
        fail "channel of parity $parity is $channel um, planned $bank_channel_height um"
      }
    }
  }
} else {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {![near $ratio $aspect_ratio 0.01]} {
    fail [format "die is %.3f:1, planned %.1f:1 with the long side south" $ratio $aspect_ratio]
  }
  set row {}
  set fifos {}
  foreach inst $macros {
    if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] >= 0} {
      lappend row [list [$inst getName] [[$inst getBBox] xMin] $inst]
    } elseif {[[$inst getMaster] getName] eq $fifo_master} {
      regexp {(u_fifo[01])[./]} [$inst getName] -> name
      lappend fifos [list $name [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lsort -integer -index 1 $row]
  if {[lmap item $row {lindex $item 0}] ne $partition_order} {
    fail "partitions stand as [lmap item $row {lindex $item 0}], planned $partition_order"
  }
  set previous ""
  foreach item $row {
    set inst [lindex $item 2]
    if {[$inst getOrient] ne "R0"} {
      fail "partition [$inst getName] is [$inst getOrient], planned R0"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > $channel_limit} {
        fail "channel west of [$inst getName] is $channel um, over $channel_limit um"
      }
      if {[[$inst getBBox] yMin] != [[$previous getBBox] yMin]} {
        fail "partition [$inst getName] is out of the row"
      }
    }
    set previous $inst
  }
  set fifos [lsort -integer -index 1 $fifos]
  if {[lmap item $fifos {lindex $item 0}] ne $fifo_order} {
    fail "FIFOs stand as [lmap item $fifos {lindex $item 0}], planned $fifo_order"
  }
  foreach item $fifos {
    set inst [lindex $item 2]
    if {[$inst getOrient] ne "MX"} {
      fail "FIFO [$inst getName] is [$inst getOrient], planned MX"
    }
    if {[llength $row] && [[$inst getBBox] yMax] >= [[[lindex $row 0 2] getBBox] yMin]} {
      fail "FIFO [$inst getName] is not in the strip"
    }
  }
}

# Keep-outs: a blockage of the macro's own around it, and no cell inside
set keepouts {}
foreach inst $macros {
  set halo $macro_halo
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] >= 0} {
    set halo $partition_halo
  }
  set box [$inst getBBox]
  set x0 [expr {max([microns [$box xMin]] - $halo, $core_x0)}]
  set y0 [expr {max([microns [$box yMin]] - $halo, $core_y0)}]
  set x1 [expr {min([microns [$box xMax]] + $halo, $core_x1)}]
  set y1 [expr {min([microns [$box yMax]] + $halo, $core_y1)}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getInstance] eq $inst
        && [microns [$area xMin]] <= $x0 + 0.005 && [microns [$area yMin]] <= $y0 + 0.005
        && [microns [$area xMax]] >= $x1 - 0.005 && [microns [$area yMax]] >= $y1 - 0.005} {
      set found 1
    }
  }
  if {!$found} {
    fail "macro [$inst getName] has no keep-out of $halo um"
  }
  lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
}
set intruders [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  set cx0 [microns [$box xMin]]
  set cy0 [microns [$box yMin]]
  set cx1 [microns [$box xMax]]
  set cy1 [microns [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
dict for {name insts} $intruders {
  fail "[llength $insts] cells stand in the keep-out of $name, [lindex $insts 0] first"
}

# Pins: all on the south edge, in the planned order, on the planned layers
set planned {}
foreach group $pin_plan {
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match [glob_pattern $pattern] [$bterm getName]]} {
        lappend names [list [$bterm getName] [bit_index [$bterm getName]]]
      }
    }
    lappend planned {*}[lmap item [lsort -integer -decreasing -index 1 $names] {lindex $item 0}]
  }
}
set previous_x -1
set previous_name ""
foreach name $planned {
  set bterm [$block findBTerm $name]
  set bbox [$bterm getBBox]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        fail "pin $name is on [[$box getTechLayer] getName], planned $pin_layer"
      }
    }
  }
  if {[$bbox yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
  }
  if {[$bbox xCenter] <= $previous_x} {
    fail "pin $name is west of $previous_name"
  }
  set previous_x [$bbox xCenter]
  set previous_name $name
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $strap_layer} {
          fail "supply pin $name is on [[$box getTechLayer] getName], planned $strap_layer"
        }
      }
    }
  } elseif {[lsearch -exact $planned $name] < 0} {
    fail "pin $name is not in the pin plan"
  }
}

# Routing layers against the limits
set file [open $root/signoff/$level.limits.toml]
set limits [read $file]
close $file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]
    || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
  error "no routing layers in signoff/$level.limits.toml"
}
set tech [$db getTech]
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_layer} {
  fail "signals are routed up to $highest, the limit is $top_layer"
}
if {[[$tech findLayer $lowest] getRoutingLevel] < 1} {
  fail "signal layers start below Metal1"
}
if {$strap_layer ne $top_supply_layer} {
  fail "supply straps are on $strap_layer, the limit is $top_supply_layer"
}
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_dlygate* $master]}]
}

# Port that drives a pin, through repeaters and clock gates
proc source_port {iterm} {
  global clock_passing_cells
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_passing_cells $master]} {
      set iterm [$inst findITerm [dict get $clock_passing_cells $master]]
    } elseif {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes its data from outside its sync_cell,
# whatever repeaters the layout put in between
proc synchronizer_first_stage {inst} {
  global sync_pattern
  if {![regexp $sync_pattern [$inst getName] -> cell]} {
    return 0
  }
  set iterm [$inst findITerm D]
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return 1
    }
    set source [$driver getInst]
    if {![is_repeater [[$source getMaster] getName]]} {
      return [expr {![string match "$cell*" [$source getName]]}]
    }
    set iterm [$source findITerm A]
  }
}

# Chain members that a net feeds, through repeaters: scan data inputs,
# partition chain inputs and scan output ports
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list block $inst $pin]
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set on_chain [dict create]
set domain_lengths [dict create]
set scan_in_count 0
set scan_out_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {incr scan_in_count}
  if {[string match {scan_out\[*} [$bterm getName]]} {incr scan_out_count}
}
if {$scan_in_count != [llength $scan_chains] || $scan_out_count != [llength $scan_chains]} {
  fail "$scan_in_count scan inputs and $scan_out_count scan outputs for [llength $scan_chains] chains"
}
foreach chain $scan_chains {
  lassign $chain index domain through
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set broken 0
  set strangers {}
  while 1 {
    set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    if {[llength $loads] != 1} {
      fail "scan chain $index forks or breaks after [expr {$last eq "" ? "its input" : [$last getName]}]"
      set broken 1
      break
    }
    lassign [lindex $loads 0] kind item pin
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        fail "scan chain $index ends on $item"
      }
      break
    }
    if {$kind eq "block"} {
      if {[list [$item getName] [string range $pin 8 end-1]] ne $through} {
        fail "scan chain $index passes [$item getName] $pin, planned $through"
      }
      set clock [source_port [$item findITerm clk_core]]
      set net [[$item findITerm "scan_out\[[string range $pin 8 end-1]\]"] getNet]
    } else {
      if {[dict exists $on_chain [$item getName]]} {
        fail "scan chain $index meets [$item getName] again"
        set broken 1
        break
      }
      dict set on_chain [$item getName] $index
      set clock [source_port [$item findITerm CLK]]
      set net [[$item findITerm Q] getNet]
      set last $item
      incr length
    }
    if {$clock ne $domain} {
      lappend strangers [list [$item getName] [expr {$clock eq "" ? "no clock port" : $clock}]]
    }
  }
  if {[llength $strangers] > 0} {
    lassign [lindex $strangers 0] name clock
    fail "scan chain $index of $domain takes [llength $strangers] flops of other clocks, $name first on $clock"
  }
  if {!$broken && $last ne "" && [synchronizer_first_stage $last]} {
    fail "scan chain $index ends on the synchronizer first stage [$last getName]"
  }
  dict lappend domain_lengths $domain $length
  puts "scan chain $index: $domain, $length flops[expr {[llength $through] ? " after $through" : ""}]"
}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
    break
  }
}
dict for {domain lengths} $domain_lengths {
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chains of $domain are unbalanced: $lengths"
  }
}

# Scan enable: a buffer tree from the port to every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > $fanout_limit} {
  fail "scan_en drives [llength [$scan_enable getITerms]] pins, over $fanout_limit"
}
foreach inst $scan_flops {
  if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
    fail "scan enable of [$inst getName] does not come from scan_en"
    break
  }
}

# Register depth of the partition buses
# The stub merges rely on the four broadcast taps and the four stub buses
# having one register depth each, so the fewest registers from a cluster bus
# bit to each partition, and from each partition's stub bus to a FIFO's write
# data, must agree.
proc register_depth {net target} {
  set best [dict create [$net getName] 0]
  set queue [list [list 0 $net]]
  set found ""
  while {[llength $queue] > 0} {
    set queue [lassign [lsort -integer -index 0 $queue] item]
    lassign $item depth net
    if {$found ne "" && $depth >= $found} {
      break
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match $target "[$inst getName]/$pin"]} {
        set found $depth
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      set step 0
      if {[$master findMTerm CLK] ne "NULL"} {
        if {$pin ne "D"} {
          continue
        }
        set step 1
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL"} {
          continue
        }
        set cost [expr {$depth + $step}]
        if {![dict exists $best [$next getName]] || [dict get $best [$next getName]] > $cost} {
          dict set best [$next getName] $cost
          lappend queue [list $cost $next]
        }
      }
    }
  }
  return $found
}

if {[llength $hard_blocks] > 0} {
  set taps {}
  set stubs {}
  foreach name $partition_order {
    set inst [$block findInst $name]
    lappend taps [register_depth [[$block findBTerm {cluster_in[59]}] getNet] "$name/cluster_data\\\[59\\\]"]
    lappend stubs [register_depth [[$inst findITerm {stub_data[0]}] getNet] "u_fifo?.u_ram.u_macro/A_DIN\\\[0\\\]"]
  }
  puts "register depth of the broadcast taps $taps, of the stub buses $stubs"
  if {[llength [lsort -unique $taps]] != 1 || [lindex $taps 0] eq ""} {
    fail "broadcast taps of $partition_order have register depths $taps"
  }
  if {[llength [lsort -unique $stubs]] != 1 || [lindex $stubs 0] eq ""} {
    fail "stub buses of $partition_order have register depths $stubs"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
