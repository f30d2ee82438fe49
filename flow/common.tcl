# Libraries, corner and settings shared by the layout stages

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
file mkdir $report_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Scan twins of the kit's flops
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Cells that pass a clock on, with the pin that takes it
set clock_passing_cells {
  sg13g2_slgcp_1 CLK
  sg13g2_lgcp_1  CLK
}

source $flow_dir/$level/settings.tcl

# Corner libraries
# CORNERS names the corners of a session, slow first; the hold and the final
# stages load slow and fast together, so that repairs see setup and hold at once.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner [lindex $corners 0]
set stdcell_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
set sram_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

define_corners {*}$corners
foreach library_corner $corners {
  read_liberty -corner $library_corner \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_corners $library_corner].lib
  foreach macro $sram_macros {
    read_liberty -corner $library_corner \
      $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $library_corner].lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $library_corner $::env(BLOCK_VIEWS)/${block}_$library_corner.lib
  }
}

proc read_physical_views {} {
  global kit sram_macros hard_blocks
  # The flow platform's technology and cell LEF are the ones that sign-off
  # reads. The kit's own technology LEF names its via rules differently, so a
  # DEF written against it cannot be read back there.
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach block $hard_blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

# Constraints
# A warning while the SDC is read means a name that matched nothing, so it
# stops the stage rather than leaving a path untimed.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      error "constraints $sdc: $line"
    }
  }
}

proc read_dont_use {} {
  set cells {}
  set file [open $::env(DONT_USE)]
  foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend cells $line
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "no cells in $::env(DONT_USE)"
  }
  set_dont_use $cells
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a length up or down to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Driver of a net: an instance pin or an input port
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

# Clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  global clock_passing_cells
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_passing_cells $master]} {
      set iterm [$inst findITerm [dict get $clock_passing_cells $master]]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
}

# Order of bus bits, by name and then by index
proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} {set index_a -1}
  if {$index_b eq ""} {set index_b -1}
  return [expr {$index_a - $index_b}]
}

# Extracted parasitics for the timer, through a SPEF file in the reports
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

