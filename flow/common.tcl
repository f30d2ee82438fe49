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
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}
set stdcell_corner [dict get {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
} $corner]
set sram_corner [dict get {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
} $corner]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach macro $sram_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach block $hard_blocks {
  read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}

proc read_physical_views {} {
  global kit sram_macros hard_blocks
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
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
