# Stub class filter, a functional ECO on the released routed top

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/reports.tcl

set part_start [clock milliseconds]
set part_times {}
proc part_done {name} {
  global part_start part_times
  set now [clock milliseconds]
  set seconds [expr {($now - $part_start) / 1000.0}]
  lappend part_times $name $seconds
  puts [format "ECO %s: %.1f s" $name $seconds]
  set part_start $now
}

set release_dir $::env(RELEASE_DIR)
read_db $release_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]

# Liberty's default fanout limit, which binds every net of the kit's cells
set max_fanout 8
set prefix eco1_
set tap_buffer sg13g2_buf_2
set hold_cell sg13g2_dlygate4sd3_1
set eco_setup_margin 0.30
set scan_piece_flops 13
set scan_balance_allowance 100
set scan_masters [dict values $scan_twin]

# The released cells, fill aside, to tell what the ECO moved, and the released nets
set released [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

# The router follows the edits from here on
remove_fillers
global_route -start_incremental
part_done "read"

# Net helpers

# Names with brackets are stored escaped, as the Verilog reader stores them
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the released top"
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Input pins and output ports, as the timer counts fanout
proc load_count {net} {
  set count [llength [net_loads $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets, by name, and released pins whose connections the ECO changes
set touched_nets [dict create]
set touched_pins [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc touched_net_list {} {
  set nets {}
  foreach name [dict keys $::touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells that the released top lacks, after a step that may add or remove some;
# their nets count as touched. Cells and nets that a repair named take the
# prefix too.
proc collect_new_cells {} {
  global prefix
  set ::new_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name]} {
      continue
    }
    if {![string match $prefix* $name] && ![dict exists $::flop_names $name]} {
      $inst rename $prefix$name
    }
    dict set ::new_cells $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set net_name [$net getName]
      if {![dict exists $::released_nets $net_name] && ![string match $prefix* $net_name]} {
        dict unset ::touched_nets $net_name
        $net rename $prefix$net_name
      }
      touch $net
    }
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  if {![dict exists $::new_cells [$iterm getInst]]} {
    dict set ::touched_pins $iterm 1
  }
}

# New buffer on NET that drives LOADS, which leave NET for it
set new_cells [dict create]
set buffers_added {}
proc new_buffer {net loads name} {
  global db block prefix tap_buffer
  set inst [odb::dbInst_create $block [$db findMaster $tap_buffer] [escaped $prefix$name]]
  if {$inst eq "NULL"} {
    error "buffer $prefix$name exists already"
  }
  # A net may not share its name with a cell in the written netlist
  set output [odb::dbNet_create $block [escaped ${prefix}${name}_net]]
  dict set ::new_cells $inst 1
  lappend ::buffers_added [list [$inst getName] [$net getName] [llength $loads]]
  move_pin [$inst findITerm A] $net
  [$inst findITerm X] connect $output
  touch $output
  set points [list [pin_point [net_driver $net]]]
  foreach load $loads {
    move_pin $load $output
    lappend points [pin_point $load]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $inst setPlacementStatus PLACED
  return $output
}

# A net that carries NET's signal and can take COUNT more loads: NET itself, a
# buffered copy with room, a new buffer for the new loads, or NET after a new
# buffer has taken over some of its loads (scan inputs first, then the far ones)
proc room_on {net count name} {
  global max_fanout
  if {[load_count $net] + $count <= $max_fanout} {
    return $net
  }
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set copy [[$inst findITerm X] getNet]
      if {$copy ne "NULL" && [load_count $copy] + $count <= $max_fanout} {
        return $copy
      }
    }
  }
  if {[load_count $net] < $max_fanout && $count <= $max_fanout} {
    return [new_buffer $net {} $name]
  }
  set moving [expr {[load_count $net] + $count + 1 - $max_fanout}]
  if {$moving > [llength [net_loads $net]] || $moving > $max_fanout} {
    error "no room for $count more loads on [$net getName]"
  }
  set origin [pin_point [net_driver $net]]
  set order {}
  foreach load [net_loads $net] {
    set scan [expr {[[$load getMTerm] getName] eq "SCD" ? 0 : 1}]
    lappend order [list $scan [expr {-[distance $origin [pin_point $load]]}] $load]
  }
  set order [lsort -index 0 -integer [lsort -index 1 -integer $order]]
  new_buffer $net [lmap entry [lrange $order 0 [expr {$moving - 1}]] {lindex $entry 2}] $name
  return $net
}

# New cells
# Flops keep the wrapper's names, which the resynthesized design shares, and
# are built on their scan twins at once. Other cells and the internal nets take
# the prefix.
source $::env(ECO_CELLS)

set flops {}
set flop_names [dict create]
set port_pins [dict create]
set internal_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set flop 0
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
    set flop 1
  } elseif {[lsearch -exact $scan_masters $master_name] >= 0} {
    set flop 1
  } elseif {[regexp {^sg13g2_s?(df|dl)} $master_name]} {
    error "register $name is a $master_name, which has no scan twin"
  }
  set inst_name [escaped [expr {$flop ? $name : "$prefix$name"}]]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "instance $inst_name exists in the released top"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_cells $inst 1
  if {$flop} {
    lappend flops $inst
    dict set flop_names $inst_name 1
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin ($name)"
    }
    if {[dict exists $eco_ports $net_name]} {
      dict lappend port_pins $net_name $iterm
      continue
    }
    if {[string match "1'b*" $net_name]} {
      error "$name/$pin is tied to $net_name, and the stage adds no tie cells"
    }
    if {![dict exists $internal_nets $net_name]} {
      set net [odb::dbNet_create $block [escaped $prefix$net_name]]
      if {$net eq "NULL"} {
        error "net $prefix$net_name exists in the released top"
      }
      dict set internal_nets $net_name $net
    }
    set net [dict get $internal_nets $net_name]
    $iterm connect $net
    touch $net
  }
}
puts "ECO: [dict size $new_cells] cells from the wrapper, [llength $flops] of them flops"

# Wrapper ports on the released top
# Register outputs feed the wrapper's inputs. Each merge's write valid loses
# its functional loads to the wrapper's kept valid, and the reply register's
# data goes through the wrapper's mux.
set register_taps {
  locked       {u_receiver.locked$_DFF_PP0_}
  position[1]  {u_receiver.position[1]$_DFFE_PP0P_}
  position[0]  {u_receiver.position[0]$_DFFE_PP0P_}
  word_start   {u_receiver.in_word[61]$_DFF_PP0_}
  word_valid   {u_receiver.in_word[60]$_DFF_PP0_}
  first_valid  {u_receiver.first_valid$_DFF_PP0_}
  first_start  {u_receiver.first_start$_DFF_PP0_}
  second_start {u_receiver.second_start$_DFFE_PP0P_}
  dispatch     {u_receiver.bus_start$_DFF_PP0_}
}
foreach index {0 1} {
  lappend register_taps packet_type\[$index\] u_receiver.packet_type\[$index\]\$_DFF_PP0_
  lappend register_taps packet_data\[$index\] u_receiver.packet_data\[$index\]\$_DFF_PP0_
}
foreach index {0 1 2 3 4 5 6 7} {
  lappend register_taps packet_address\[$index\] u_receiver.packet_address\[$index\]\$_DFF_PP0_
}
foreach index {0 1 2 3} {
  lappend register_taps dispatch_tag\[$index\] u_receiver.bus_tag\[$index\]\$_DFF_PP0_
}
foreach merge {0 1} {
  foreach index {0 1 2 3} {
    lappend register_taps write_tag$merge\[$index\] \
      u_merge$merge.u_write_data.q\[[expr {19 + $index}]\]\$_DFF_PP0_
  }
  foreach index {0 1} {
    lappend register_taps write_class$merge\[$index\] \
      u_merge$merge.u_write_data.q\[[expr {2 + $index}]\]\$_DFF_PP0_
  }
}

set handled [dict create]
proc tap {bit net} {
  if {![dict exists $::port_pins $bit]} {
    error "the wrapper has no input $bit"
  }
  set pins [dict get $::port_pins $bit]
  set target [room_on $net [llength $pins] [string map {[ _ ] {}} tap_$bit]]
  foreach iterm $pins {
    $iterm connect $target
  }
  touch $target
  dict set ::handled $bit 1
}

proc wrapper_output {bit} {
  global block prefix
  if {![dict exists $::port_pins $bit]} {
    error "the wrapper has no output $bit"
  }
  set pins [dict get $::port_pins $bit]
  if {[llength $pins] != 1} {
    error "output $bit has [llength $pins] pins in the wrapper"
  }
  set net [odb::dbNet_create $block [escaped $prefix$bit]]
  [lindex $pins 0] connect $net
  touch $net
  dict set ::handled $bit 1
  return $net
}

# Scan inputs behind the buffers that a load drives
proc buffered_scan_inputs {load} {
  set inst [$load getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach next [net_loads [[$inst findITerm X] getNet]] {
    if {[[$next getMTerm] getName] eq "SCD"} {
      lappend found $next
    } else {
      lappend found {*}[buffered_scan_inputs $next]
    }
  }
  return $found
}

set diverted {}
foreach merge {0 1} {
  set valid_net [[[find_register u_merge$merge.write_valid\$_DFF_PP0_] findITerm Q] getNet]
  set kept [wrapper_output kept_valid$merge]
  set moved {}
  foreach load [net_loads $valid_net] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      move_pin $load $kept
      lappend moved $load
    }
  }
  # Scan stays on the flop's own output, also behind the moved buffers
  set scan_inputs 0
  foreach load $moved {
    foreach scan [buffered_scan_inputs $load] {
      move_pin $scan $valid_net
      incr scan_inputs
    }
  }
  lappend diverted [list $merge [llength $moved] $scan_inputs]
  puts "ECO: kept_valid$merge takes [llength $moved] loads of u_merge$merge.write_valid,\
    $scan_inputs scan inputs behind them return to the flop"
}

foreach {bit register} $register_taps {
  tap $bit [[[find_register $register] findITerm Q] getNet]
}
foreach merge {0 1} {
  tap write_valid$merge [[[find_register u_merge$merge.write_valid\$_DFF_PP0_] findITerm Q] getNet]
}

foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set data [[find_register u_config.u_reply.q\[$index\]\$_DFF_PP0_] findITerm D]
  set reply_in [$data getNet]
  move_pin $data [wrapper_output reply_out\[$index\]]
  tap reply_in\[$index\] $reply_in
}
part_done "netlist"

# Placement near the connected pins
# Each new cell goes to the mean of the centres of its nets, where a net's
# centre counts the released pins on it and the new cells as they stand, until
# the places settle. Clock, reset and scan nets are left to the cells' places.
proc place_near_pins {} {
  global block new_cells
  set nets [dict create]
  set cell_nets [dict create]
  foreach inst [dict keys $new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict lappend cell_nets $inst $net
      if {[dict exists $nets $net]} {
        continue
      }
      set x 0
      set y 0
      set fixed 0
      set members {}
      foreach other [$net getITerms] {
        if {[dict exists $new_cells [$other getInst]]} {
          lappend members [$other getInst]
        } else {
          lassign [pin_point $other] px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr fixed
        }
      }
      dict set nets $net [list $x $y $fixed $members]
    }
  }

  set total_x 0
  set total_y 0
  set total 0
  dict for {net entry} $nets {
    lassign $entry x y fixed
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
    incr total $fixed
  }
  set places [dict create]
  foreach inst [dict keys $new_cells] {
    dict set places $inst [list [expr {$total_x / $total}] [expr {$total_y / $total}]]
  }
  for {set round 0} {$round < 300} {incr round} {
    set centres [dict create]
    dict for {net entry} $nets {
      lassign $entry x y count members
      foreach member $members {
        lassign [dict get $places $member] mx my
        set x [expr {$x + $mx}]
        set y [expr {$y + $my}]
        incr count
      }
      dict set centres $net [list [expr {double($x) / $count}] [expr {double($y) / $count}]]
    }
    dict for {inst inst_nets} $cell_nets {
      set x 0
      set y 0
      foreach net $inst_nets {
        lassign [dict get $centres $net] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      dict set places $inst [list [expr {$x / [llength $inst_nets]}] [expr {$y / [llength $inst_nets]}]]
    }
  }

  # Onto the nearest row and site; the placer makes them legal
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y $row_x [[$row getSite] getWidth] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  dict for {inst place} $places {
    lassign $place x y
    set master [$inst getMaster]
    set bottom [expr {$y - [$master getHeight] / 2}]
    set best {}
    foreach row $rows {
      if {$best eq "" || abs([lindex $row 0] - $bottom) < abs([lindex $best 0] - $bottom)} {
        set best $row
      }
    }
    lassign $best row_y row_x site_width orient
    set left [expr {$row_x + round(($x - [$master getWidth] / 2 - $row_x) / double($site_width)) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
}
place_near_pins
part_done "placement"

# Clock, reset and scan enable
# Each pin goes to the nearest existing net of its kind that has room, nearest
# pairs first.
proc assign_nearest {pins candidates} {
  set rooms [dict create]
  set pairs {}
  foreach candidate $candidates {
    lassign $candidate net room points
    dict set rooms $net $room
    foreach iterm $pins {
      set place [cell_point [$iterm getInst]]
      set best {}
      foreach point $points {
        set d [distance $place $point]
        if {$best eq "" || $d < $best} {
          set best $d
        }
      }
      lappend pairs [list $best $iterm $net]
    }
  }
  set chosen [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair d iterm net
    if {[dict exists $chosen $iterm] || [dict get $rooms $net] <= 0} {
      continue
    }
    dict set chosen $iterm $net
    dict incr rooms $net -1
  }
  if {[dict size $chosen] != [llength $pins]} {
    error "only [dict size $chosen] of [llength $pins] pins found a net with room"
  }
  dict for {iterm net} $chosen {
    $iterm connect $net
    touch $net
  }
  return $chosen
}

proc candidate {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  return [list $net [expr {$::max_fanout - [load_count $net]}] $points]
}

# First cell ahead of a net that is no buffer or inverter pair, with the parity
# of the inverters passed
proc net_root {net} {
  set parity 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set parity [expr {!$parity}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $parity]
    }
  }
}

# Leaves of clk_core that feed only flops and meet no clock gate on the way
set leaves {}
set reset_nets {}
set enable_nets {}
set seen [dict create]
set core_reset [net_root [[[find_register u_config.u_reply.q\[0\]\$_DFF_PP0_] findITerm RESET_B] getNet]]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin {CLK RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$pin eq "CLK"} {
      set flops_only 1
      foreach load [net_loads $net] {
        if {[[$load getMTerm] getName] ne "CLK"
            || [lsearch -exact $scan_masters [[[$load getInst] getMaster] getName]] < 0} {
          set flops_only 0
        }
      }
      if {$flops_only && [net_root $net] eq {clk_core 0}} {
        lappend leaves [candidate $net]
      }
    } elseif {$pin eq "RESET_B"} {
      if {[net_root $net] eq $core_reset} {
        lappend reset_nets [candidate $net]
      }
    } else {
      lappend enable_nets [candidate $net]
    }
  }
}
puts "ECO: [llength $leaves] clk_core leaves, [llength $reset_nets] core reset nets,\
  [llength $enable_nets] scan enable nets"

set clock_choice [assign_nearest [dict get $port_pins clk] $leaves]
dict set handled clk 1
set reset_choice [assign_nearest [dict get $port_pins rst_n] $reset_nets]
dict set handled rst_n 1
set enable_choice [assign_nearest [lmap flop $flops {$flop findITerm SCE}] $enable_nets]

foreach bit [dict keys $eco_ports] {
  if {![dict exists $handled $bit]} {
    error "wrapper port $bit has no place in the top"
  }
}

# Scan chains
# The new flops go in a nearest-neighbour order, which is cut into pieces of at
# most scan_piece_flops. Each piece goes into the core chain link A.Q -> B.SCD
# that it lengthens least. A chain that has no new flops yet is preferred while
# it costs at most scan_balance_allowance (um) more wire, so that the chains
# stay near their released lengths.
set chain_lines {}
set chain_domains [dict create]
set chain_members [dict create]
set file [open $release_dir/scan_chains.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if {[regexp {^chain (\d+) (\S+)} $line -> index domain]} {
    dict set chain_domains $index $domain
    dict set chain_members $index {}
  } else {
    dict lappend chain_members $index [string trim $line]
  }
  lappend chain_lines $line
}
close $file

set links {}
dict for {index members} $chain_members {
  if {[dict get $chain_domains $index] ne "clk_core"} {
    continue
  }
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set from [$block findInst [lindex $members $i]]
    set to [$block findInst [lindex $members $i+1]]
    if {$from eq "NULL" || $to eq "NULL"} {
      error "scan chain $index names a flop that the top lacks"
    }
    lappend links [list $index $from $to [cell_point $from] [cell_point $to]]
  }
}

set cx 0
set cy 0
foreach flop $flops {
  lassign [cell_point $flop] x y
  set cx [expr {$cx + $x / double([llength $flops])}]
  set cy [expr {$cy + $y / double([llength $flops])}]
}
set start [lindex [lsort -real -decreasing -index 0 [lmap flop $flops {
  list [distance [cell_point $flop] [list $cx $cy]] $flop}]] 0 1]
set order [list $start]
set rest [lsearch -all -inline -not -exact $flops $start]
while {[llength $rest] > 0} {
  set last [cell_point [lindex $order end]]
  set next [lindex [lsort -real -index 0 [lmap flop $rest {list [distance $last [cell_point $flop]] $flop}]] 0 1]
  lappend order $next
  set rest [lsearch -all -inline -not -exact $rest $next]
}
set pieces [expr {([llength $order] + $scan_piece_flops - 1) / $scan_piece_flops}]
set size [expr {([llength $order] + $pieces - 1) / $pieces}]
set groups {}
for {set first 0} {$first < [llength $order]} {incr first $size} {
  lappend groups [lrange $order $first [expr {$first + $size - 1}]]
}

set used_links [dict create]
set used_chains [dict create]
set inserted [dict create]
set group_number 0
foreach order $groups {
  set best_any {}
  set best_new {}
  foreach link $links {
    lassign $link index from to from_point to_point
    if {[dict exists $used_links $from] || [dict exists $used_links $to]} {
      continue
    }
    foreach candidate [list $order [lreverse $order]] {
      set cost [expr {[distance $from_point [cell_point [lindex $candidate 0]]]
        + [distance [cell_point [lindex $candidate end]] $to_point] - [distance $from_point $to_point]}]
      if {$best_any eq "" || $cost < [lindex $best_any 0]} {
        set best_any [list $cost $link $candidate]
      }
      if {![dict exists $used_chains $index] && ($best_new eq "" || $cost < [lindex $best_new 0])} {
        set best_new [list $cost $link $candidate]
      }
    }
  }
  set best $best_any
  if {$best_new ne "" && [lindex $best_new 0] <= [lindex $best_any 0] + [um $scan_balance_allowance]} {
    set best $best_new
  }
  lassign $best cost link order
  lassign $link index from to
  dict set used_links $from 1
  dict set used_links $to 1
  dict set used_chains $index 1

  set to_scan [$to findITerm SCD]
  set previous [$to_scan getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    touch $previous
    set previous [room_on [[$flop findITerm Q] getNet] 1 scan_[incr group_number]]
  }
  move_pin $to_scan $previous
  dict set inserted [$from getName] [list $index [lmap flop $order {$flop getName}]]
  puts "ECO: [llength $order] flops into chain $index between [$from getName] and [$to getName],\
    [format %.0f [microns $cost]] um more scan wire"
}

# Chain list with the new flops in place
set chain_file [open $build_dir/scan_chains.txt w]
set chain_lengths [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)(.*)$} $line -> index domain count rest]} {
    set added 0
    dict for {name entry} $inserted {
      if {[lindex $entry 0] == $index} {
        incr added [llength [lindex $entry 1]]
      }
    }
    dict set chain_lengths $index [list $count [expr {$count + $added}]]
    puts $chain_file "chain $index $domain [expr {$count + $added}]$rest"
    continue
  }
  puts $chain_file $line
  set name [string trim $line]
  if {[dict exists $inserted $name]} {
    foreach flop [lindex [dict get $inserted $name] 1] {
      puts $chain_file "  $flop"
    }
  }
}
close $chain_file
part_done "clock, reset and scan"

# Legal places
# Released cells are locked, so that only the new ones move.
proc place_new_cells {} {
  global block new_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

place_new_cells
part_done "legal places"

# Fanout of every net the ECO touched
proc check_fanout {} {
  foreach net [touched_net_list] {
    if {[load_count $net] > $::max_fanout} {
      error "net [$net getName] drives [load_count $net] loads, over the limit of $::max_fanout"
    }
  }
}
check_fanout

# Released cells, and the released nets that the ECO leaves as they were, are
# set dont_touch while a repair runs, so that it sizes, buffers and protects
# the new logic alone. The clock, reset and scan enable nets that took new
# loads stay as they are too.
proc protect_released {state} {
  global block released touched_nets fixed_nets
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch $state
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]
        && (![dict exists $touched_nets [$net getName]] || [dict exists $fixed_nets [$net getName]])} {
      $net setDoNotTouch $state
    }
  }
}

set fixed_nets [dict create]
foreach choice [list $clock_choice $reset_choice $enable_choice] {
  dict for {iterm net} $choice {
    dict set fixed_nets [$net getName] 1
  }
}

# Routing of the touched nets
proc route_touched {stage} {
  global touched_nets report_dir signal_layers
  set destroyed 0
  foreach net [touched_net_list] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/${stage}_drc.rpt \
    -verbose 1
  puts "ECO: [dict size $touched_nets] nets routed, $destroyed of them had wires"
}
route_touched eco_route
part_done "routing"

# Antennas of the touched nets, to the flow's margin
set antenna_before [check_antennas -report_file $report_dir/eco_route_antenna.rpt]
protect_released 1
global_route -start_incremental
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
protect_released 0
collect_new_cells
place_new_cells
route_touched eco_antenna
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
part_done "antennas"

# Timing of the touched paths
# Scan shift paths are timed too, with scan_en and test_mode free.
unset_case_analysis [get_ports {scan_en test_mode}]
proc touched_through {} {
  set pins {}
  foreach inst [dict keys $::new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach iterm [dict keys $::touched_pins] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_pins $pins]
}

proc touched_worst {delay corner} {
  set ends [find_timing_paths -through [touched_through] -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  if {$worst eq ""} {
    error "no timed path through the ECO's pins at the $corner corner"
  }
  return [expr {$worst * 1e9}]
}

# Slew, load and setup of the new logic
# The repair runs only where the touched paths miss the setup margin or a limit
# is broken, and only on the new cells and nets.
extract_for_timing $report_dir/eco_route.spef
set repair [dict create]
foreach corner $corners {
  dict set repair setup_${corner}_before [format %.3f [touched_worst max $corner]]
}
dict set repair slew_violations_before [sta::max_slew_violation_count]
dict set repair capacitance_violations_before [sta::max_capacitance_violation_count]
set repaired 0
if {[dict get $repair setup_[lindex $corners 0]_before] < $eco_setup_margin
    || [dict get $repair slew_violations_before] > 0 || [dict get $repair capacitance_violations_before] > 0} {
  set repaired 1
  set masters_before [dict create]
  foreach inst [dict keys $new_cells] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  protect_released 1
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  protect_released 0
  collect_new_cells
  set resized {}
  foreach inst [dict keys $new_cells] {
    if {[dict exists $masters_before [$inst getName]]
        && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend resized [$inst getName]
    }
  }
  set added {}
  foreach inst [dict keys $new_cells] {
    if {![dict exists $masters_before [$inst getName]]} {
      lappend added "[$inst getName]:[[$inst getMaster] getName]"
    }
  }
  dict set repair cells_resized [llength $resized]
  dict set repair cells_added [llength $added]
  dict set repair resized $resized
  dict set repair added $added
  place_new_cells
  check_fanout
  route_touched eco_repair
  set antenna_violations [check_antennas -report_file $report_dir/eco_repair_antenna.rpt]
}
part_done "repair"

# Hold on the new paths is mended by delay cells ahead of the ends that miss,
# which leaves the rest of the top as it is
set hold_cells {}
for {set round 1} {$round <= 3} {incr round} {
  extract_for_timing $report_dir/eco_round_$round.spef
  set ends {}
  set seen_ends [dict create]
  foreach corner $corners {
    foreach end [find_timing_paths -through [touched_through] -path_delay min -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_full_name [$end pin]]
      if {![dict exists $seen_ends $pin]} {
        dict set seen_ends $pin 1
        lappend ends $end
      }
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  global_route -start_incremental
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set name hold_[llength $hold_cells]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name $prefix$name \
      -net_name ${prefix}${name}_net
    lappend hold_cells [list $pin [format %.3f [expr {[$end slack] * 1e9}]]]
  }
  collect_new_cells
  place_new_cells
  route_touched eco_hold_$round
  set antenna_violations [check_antennas -report_file $report_dir/eco_hold_${round}_antenna.rpt]
}
part_done "hold"

extract_for_timing $report_dir/6_final.spef
set slacks [dict create]
foreach corner $corners {
  dict set slacks setup_$corner [touched_worst max $corner]
  dict set slacks hold_$corner [touched_worst min $corner]
  report_checks -through [touched_through] -path_delay max -scenes $corner -group_path_count 10 \
    -sort_by_slack -fields {slew cap fanout} > $report_dir/eco_touched_setup_$corner.rpt
  report_checks -through [touched_through] -path_delay min -scenes $corner -group_path_count 10 \
    -sort_by_slack -fields {slew cap fanout} > $report_dir/eco_touched_hold_$corner.rpt
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage 6_final
part_done "timing"

# Fill and checks
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
drt::check_drc -output_file $report_dir/6_final_drc.rpt
if {[file size $report_dir/6_final_drc.rpt] > 0} {
  error "the router's checker finds violations, see $report_dir/6_final_drc.rpt"
}
set antenna_violations [check_antennas -report_file $report_dir/6_final_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, see $report_dir/6_final_antenna.rpt"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
part_done "fill, checks and files"

# Figures
set moved 0
set removed 0
dict for {name entry} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $fill_cells [lindex $entry 0]] < 0} {
      incr removed
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    incr moved
  }
}
set masters [dict create]
foreach inst [dict keys $new_cells] {
  dict incr masters [[$inst getMaster] getName]
}

set lines {}
lappend lines "cells_added [dict size $new_cells]"
dict for {master count} [lsort -stride 2 $masters] {
  lappend lines "cells_added_$master $count"
}
lappend lines "flops_added [llength $flops]" "cells_removed $removed" "released_cells_moved_or_resized $moved"
foreach entry $buffers_added {
  lassign $entry name net loads
  lappend lines "fanout_buffer $name on $net takes $loads released loads"
}
foreach entry $diverted {
  lassign $entry merge loads scan
  lappend lines "kept_valid$merge loads $loads scan_inputs_returned $scan"
}
set used [dict create]
dict for {iterm net} $clock_choice {
  dict incr used $net
}
lappend lines "clock_leaves_used [dict size $used]"
dict for {net count} $used {
  lappend lines "clock_leaf [$net getName] added $count fanout [load_count $net]"
}
foreach {kind choice} [list reset $reset_choice scan_enable $enable_choice] {
  set used [dict create]
  dict for {iterm net} $choice {
    dict incr used $net
  }
  lappend lines "${kind}_nets_used [dict size $used]"
  dict for {net count} $used {
    lappend lines "${kind}_net [$net getName] added $count fanout [load_count $net]"
  }
}

# Farthest new pin from the nearest other pin of the net it joined
foreach {kind choice} [list clock $clock_choice reset $reset_choice scan_enable $enable_choice] {
  set farthest 0
  dict for {iterm net} $choice {
    set nearest {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        set d [distance [pin_point $iterm] [pin_point $other]]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  lappend lines [format "%s_pin_farthest_um %.1f" $kind [microns $farthest]]
}
dict for {index lengths} $chain_lengths {
  lappend lines "scan_chain $index flops [lindex $lengths 0] -> [lindex $lengths 1]"
}
lappend lines "nets_touched [dict size $touched_nets]"
foreach entry $hold_cells {
  lappend lines "hold_cell [join $entry { }]"
}
lappend lines "repair_ran $repaired"
dict for {name value} $repair {
  lappend lines "repair_$name [join $value { }]"
}
lappend lines "antenna_violations_after_route $antenna_before" "antenna_diodes_added $diodes" \
  "antenna_violations $antenna_violations"
lappend lines "drc_violations [expr {[file size $report_dir/6_final_drc.rpt] > 0}]"
dict for {name value} $slacks {
  lappend lines [format "touched_%s %.3f" $name $value]
}
foreach {name seconds} $part_times {
  lappend lines [format "time %s %.1f" [string map {{ } _ , {}} $name] $seconds]
}
set summary [open $report_dir/eco_summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
