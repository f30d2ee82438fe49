# Clock tree scatter: a slightly moved placement, and the power and tree of its clock tree stage

set step $::env(SCATTER_STEP)

if {$step eq "move"} {
  source [file join [file dirname [info script]] common.tcl]
  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]

  # Random moves
  # Every placed standard cell moves by up to SITES sites and ROWS rows. Macros,
  # spare clusters and ports are fixed or firm and keep their places.
  set seed $::env(SCATTER_SEED)
  set sites $::env(SCATTER_SITES)
  set rows $::env(SCATTER_ROWS)
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]

  # Areas that a move must not reach: macro halos, macros and spare clusters.
  # A cell sent into one is pushed out by legalizing, often hundreds of
  # microns away, so such a move is dropped and the cell stays put.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts $corners
    } elseif {[regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]} {
      if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        set corners [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
          [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
      }
      dict set clusters $cluster $corners
    }
  }
  lappend keepouts {*}[dict values $clusters]

  expr {srand($seed)}
  set origins [dict create]
  set dropped 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set origins [$inst getName] [list $x $y]
    set dx [expr {(int(rand() * (2 * $sites + 1)) - $sites) * $site_width}]
    set dy [expr {(int(rand() * (2 * $rows + 1)) - $rows) * $row_height}]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x + $dx, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y + $dy, [$core yMax] - [$master getHeight]))}]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x < $kx1 && $x1 > $kx0 && $y < $ky1 && $y1 > $ky0} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr dropped
    } else {
      $inst setLocation $x $y
    }
  }

  detailed_placement
  global_connect
  check_placement -verbose

  # Moves after legalizing, Manhattan
  set distances {}
  set far_cells [open $build_dir/far_moves.txt w]
  dict for {name origin} $origins {
    lassign [[$block findInst $name] getLocation] x y
    lassign $origin x0 y0
    set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    lappend distances $distance
    if {$distance > 20.0} {
      puts $far_cells [format "%s %.2f %.2f %.2f %.2f" $name [microns $x0] [microns $y0] [microns $x] [microns $y]]
    }
  }
  close $far_cells
  set distances [lsort -real $distances]
  set count [llength $distances]
  set moved 0
  set far 0
  set total 0.0
  foreach distance $distances {
    set total [expr {$total + $distance}]
    if {$distance > 0.0} {
      incr moved
    }
    if {$distance > 20.0} {
      incr far
    }
  }
  set figures [open $build_dir/move.txt w]
  puts $figures "seed $seed"
  puts $figures "sites $sites"
  puts $figures "rows $rows"
  puts $figures "placed_cells $count"
  puts $figures "dropped_moves $dropped"
  puts $figures "moved_cells $moved"
  puts $figures [format "mean_move_um %.3f" [expr {$total / $count}]]
  puts $figures [format "p90_move_um %.3f" [lindex $distances [expr {int(0.9 * ($count - 1))}]]]
  puts $figures [format "largest_move_um %.3f" [lindex $distances end]]
  puts $figures "cells_over_20um $far"
  close $figures

  # Cells of the placement, whose pins keep the activity of sign-off's run
  set names [open $build_dir/placed_cells.txt w]
  foreach cell [get_cells *] {
    puts $names [string map {\\ {}} [get_full_name $cell]]
  }
  close $names

  write_db $build_dir/3_2_place.odb
  exit
}

if {$step ne "estimate"} {
  error "SCATTER_STEP must be move or estimate, not $step"
}

# Libraries of sign-off, typical corner for power and slow for the tree's delays
source [file join [file dirname [info script]] handoff_common.tcl]
read_db $::env(SCATTER_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The variants are estimated from placement with the flow's wire RC. A routed
# level can take sign-off's extraction instead, to tell the estimate's part of
# the offset from the rest.
if {$::env(PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach library_corner $corners {
    read_spef -corner $library_corner \
      $::env(PARASITICS)/[dict get $stdcell_corners $library_corner].spef
  }
}
set figures [open $build_dir/tree_scatter.txt w]

# Clock trees
# Buffers, inverters, the trunks' delay cells and the clock gates pass a
# clock on. Every other clock input is a sink, and only the registers count
# for insertion delay and skew: spare flops, macros, partitions and the
# router's antenna diodes do not.
set register_masters [dict create]
foreach library_cell [get_lib_cells */*] {
  if {[get_property $library_cell is_sequential]} {
    dict set register_masters [get_name $library_cell] 1
  }
}
set tree_cells [dict create]
set tree_names [dict create]
set tree_nets {}
set clock_registers [dict create]
foreach clock [all_clocks] {
  set port [lindex [get_full_name [get_property $clock sources]] 0]
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend tree_nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || [string match sg13g2_dlygate* $master]
            || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
          dict set tree_cells [$inst getName] $master
          dict set tree_names [string map {\\ {}} [$inst getName]] 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[dict exists $register_masters $master] && ![string match spare_* [$inst getName]]} {
          dict lappend clock_registers [get_name $clock] [$inst getName]/$pin
        }
      }
    }
    set front $next
  }
}

set buffers 0
foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
  set count [llength [lsearch -all -exact [dict values $tree_cells] $master]]
  incr buffers $count
  puts $figures "$master $count"
}
puts $figures "clock_buffers $buffers"
puts $figures "clock_cells [dict size $tree_cells]"

# Half perimeter of the pins of every clock net
set wire 0
foreach net $tree_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  incr wire [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
puts $figures [format "clock_wire_um %.0f" [expr {double($wire) / [$block getDbUnitsPerMicron]}]]

# Insertion delay and skew at the slow corner
# Insertion is the mean late arrival of the rising edge at the registers, and
# skew the spread of those late arrivals.
dict for {clock pins} $clock_registers {
  set late {}
  foreach pin $pins {
    lappend late [lindex [rising_arrival [get_pins $pin] $clock slow] 1]
  }
  set late [lsort -real $late]
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  puts $figures "registers_$clock [llength $late]"
  puts $figures [format "insertion_${clock}_ns %.4f" [expr {$sum / [llength $late]}]]
  puts $figures [format "first_arrival_${clock}_ns %.4f" [lindex $late 0]]
  puts $figures [format "last_arrival_${clock}_ns %.4f" [lindex $late end]]
  puts $figures [format "skew_${clock}_ns %.4f" [expr {[lindex $late end] - [lindex $late 0]}]]
}

# Activity of sign-off's run
# Its names join the hierarchy with dots and carry no escapes. Pins of cells
# that the clock tree stage added, or that sign-off's layout names otherwise,
# take the activity of their net's driver, through buffers and inverters. So
# the tree ahead of the clock gates runs at the clock's rate, which the timer
# also imposes there, and each gated branch at its gate's rate in the run.
set recorded [dict create]
set file [open $::env(ACTIVITY)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set recorded [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $file
if {[dict size $recorded] == 0} {
  error "no activity in $::env(ACTIVITY)"
}

# Each clock port must toggle twice a period, which also tells that the run's
# densities are per second.
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set expected [expr {2.0 / ([get_property $clock period] * 1e-9)}]
  if {![dict exists $recorded $port]
      || abs([lindex [dict get $recorded $port] 0] / $expected - 1.0) > 0.01} {
    error "activity of clock port $port is not 2 / [get_property $clock period] ns"
  }
}

# CELLS_BY_NAME names the cells whose pins are looked up by name, or is "all"
# for a level that is sign-off's own layout.
set placed [dict create]
set all_by_name [expr {$::env(CELLS_BY_NAME) eq "all"}]
if {!$all_by_name} {
  set file [open $::env(CELLS_BY_NAME)]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set placed $name 1
  }
  close $file
}

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Densities are given per second and set per nanosecond.
proc annotate {pin activity} {
  global known
  lassign $activity density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  dict set known [get_full_name $pin] $activity
}

set known [dict create]
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[dict exists $recorded $name]} {
    lassign [dict get $recorded $name] density duty
    if {[get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
    dict set known [get_full_name $port] [list $density $duty]
  }
}
set by_name 0
set open_pins {}
set unit_checked 0
foreach cell [get_cells *] {
  set from_record [expr {$all_by_name || [dict exists $placed [string map {\\ {}} [get_full_name $cell]]]}]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}
        || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set name [activity_name $pin]
    if {$from_record && [dict exists $recorded $name]} {
      annotate $pin [dict get $recorded $name]
      incr by_name

      # Read one density back, so that a change of units cannot pass unseen
      set density [lindex [dict get $recorded $name] 0]
      if {!$unit_checked && $density > 0} {
        set timer_density [lindex [get_property $pin activity] 0]
        if {abs($timer_density / $density - 1.0) > 1e-3} {
          error "activity of [get_full_name $pin] reads $timer_density, not $density"
        }
        set unit_checked 1
      }
    } else {
      lappend open_pins $pin
    }
  }
}

proc net_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $driver 0]
}

set by_driver 0
set progress 1
while {$progress} {
  set progress 0
  set still_open {}
  foreach pin $open_pins {
    set activity {}
    if {[get_property $pin direction] eq "input"} {
      set driver [net_driver $pin]
      if {$driver ne "" && [dict exists $known [get_full_name $driver]]} {
        set activity [dict get $known [get_full_name $driver]]
      }
    } else {
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      set passes [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if {$passes && [llength $input] == 1 && [dict exists $known [get_full_name $input]]} {
        set activity [dict get $known [get_full_name $input]]
        if {[get_property $library_cell is_inverter]} {
          set activity [list [lindex $activity 0] [expr {1.0 - [lindex $activity 1]}]]
        }
      }
    }
    if {$activity ne ""} {
      annotate $pin $activity
      incr by_driver
      set progress 1
    } else {
      lappend still_open $pin
    }
  }
  set open_pins $still_open
}
puts $figures "pins_by_name $by_name"
puts $figures "pins_by_driver $by_driver"
puts $figures "pins_propagated [llength $open_pins]"
foreach pin [lrange $open_pins 0 19] {
  puts "left to propagation: [get_full_name $pin]"
}

# Power groups
# A cell of the clock trees counts as clock, then macros and partitions as
# macro, cells with a register or latch as sequential, and the rest as
# combinational. The timer's own groups go to the log for comparison.
set scene [sta::find_scene typ]
set groups [dict create clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
set table [open $build_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\ttotal_w"
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[dict exists $tree_names [string map {\\ {}} [get_full_name $cell]]]} {
    set group clock
  } elseif {$reference in [concat $sram_macros $hard_blocks]} {
    set group macro
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    set group sequential
  } else {
    set group combinational
  }
  set watts [lindex [sta::instance_power $cell $scene] 3]
  dict set groups $group [expr {[dict get $groups $group] + $watts}]
  puts $table [join [list [string map {\\ {}} [get_full_name $cell]] $reference $group $watts] \t]
}
close $table
set total 0.0
dict for {group watts} $groups {
  puts $figures [format "%s_mw %.4f" $group [expr {$watts * 1e3}]]
  set total [expr {$total + $watts}]
}
puts $figures [format "total_mw %.4f" [expr {$total * 1e3}]]
report_power -scene typ -digits 5

close $figures
