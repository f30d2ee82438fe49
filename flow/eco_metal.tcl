# Metal-only change on a routed level: spare cells rewired from a table, the
# touched nets routed again, no cell added, removed, moved or resized

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set spare_prefix spare_
set register_masters [dict values $scan_twin]
set max_fanout 8

# Cells and places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Reconnection table
# A spare's input leaves its tie and a spare's open output takes a new net. A
# released cell's input may move to a spare's output, and a released output
# never moves. Each row names the net that the pin is on now, so that a table
# written for another database stops the stage.
proc tie_net {net} {
  global tie_masters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $tie_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

# The enable of a spare clock gate is held low by a spare flop, or tied low
proc closing_net {net} {
  global register_masters spare_prefix
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo"} {
    return 1
  }
  return [expr {[string match $spare_prefix* [$inst getName]] && [lsearch -exact $register_masters $master] >= 0}]
}

set rows {}
set file [open $::env(ECO_TABLE)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "reconnection table: not four fields: $line"
  }
  lappend rows $fields
}
close $file
if {[llength $rows] == 0} {
  error "reconnection table $::env(ECO_TABLE) has no rows"
}

global_route -start_incremental

set touched [dict create]
set spare_pins 0
set moved_pins 0
foreach row $rows {
  lassign $row inst_name pin_name net_name was
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "reconnection table: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "reconnection table: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne $was} {
    error "reconnection table: $inst_name/$pin_name is on $old_name, not on $was"
  }
  set spare [string match $spare_prefix* $inst_name]
  set gate_enable [expr {[[$inst getMaster] getName] eq $spare_gate && $pin_name eq "GATE"}]
  if {$spare} {
    if {[$iterm isInputSignal] && ($old eq "NULL" || !([tie_net $old] || ($gate_enable && [closing_net $old])))} {
      error "reconnection table: spare input $inst_name/$pin_name is not tied"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "reconnection table: spare output $inst_name/$pin_name is already in use"
    }
    incr spare_pins
  } else {
    if {![$iterm isInputSignal]} {
      error "reconnection table: $inst_name/$pin_name is a released output or supply pin"
    }
    incr moved_pins
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  # Spares are dont_touch against the flow's repairs, and stay so once used
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  dict set touched $net_name 1
}
puts "ECO: $spare_pins spare pins and $moved_pins released input pins reconnected, [dict size $touched] nets touched"

# A spare flop that the change uses needs its clock gate opened: the gate's
# enable off the flop that holds it and off the ties
set opened 0
foreach inst_name [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set inst [$block findInst $inst_name]
  if {![string match $spare_prefix* $inst_name] || [lsearch -exact $register_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]
      || [[[$driver getInst] getMaster] getName] ne $spare_gate} {
    continue
  }
  set gate [$driver getInst]
  set enable [[$gate findITerm GATE] getNet]
  if {$enable eq "NULL" || [net_driver $enable] eq "NULL" || [closing_net $enable]} {
    error "ECO: spare flop $inst_name is used and its clock gate [$gate getName] is still closed"
  }
  incr opened
}
puts "ECO: $opened used spare flops behind an opened clock gate"

# Every spare output now in use drives a net with loads, and no new net is
# left without a driver
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "ECO: net $net_name has $drivers drivers"
  }
  if {$inputs > $max_fanout} {
    error "ECO: net $net_name has $inputs loads, over the fanout limit of $max_fanout"
  }
}

# Touched nets lose their wires and are routed again
set wires 0
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO: $wires wires removed"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/6_eco_route_drc.rpt \
  -verbose 1

# Every cell keeps its master, place and orientation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: cells were removed"
}

# Checks
global_connect
check_placement -verbose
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

# Timing on extracted wires, scan paths included
unset_case_analysis [get_ports {scan_en test_mode}]
extract_for_timing $report_dir/6_final.spef
report_stage 6_final

# The changed paths alone
set eco_nets [get_nets eco_*]
report_checks -path_delay max -through $eco_nets -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -scenes [lindex $corners 0] > $report_dir/6_final_eco_setup.rpt
report_checks -path_delay min -through $eco_nets -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -scenes [lindex $corners end] > $report_dir/6_final_eco_hold.rpt
