# Clock tree of a partition's sign-off run by level, and the clock arrival at its sinks at one corner

set run [file normalize $::env(SIGNOFF_RUN)]
set corner $::env(CORNER)
set clock_port clk_core
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries: the cell Liberty that sign-off reads (the flow platform's copy) and the kit's SRAMs
set library_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib

# Layout, parasitics and constraints of the run
read_db $run/layout/final.odb
read_spef $run/parasitics/$cell_corner.spef
read_sdc $run/timing/func/$cell_corner/effective.sdc

# Tree walk
# Buffers and inverters pass the clock on, and so do the clock gates. Every
# other clock input is a sink: a register or a macro's clock pin. The level of
# a cell or sink counts the cells from the port to it.
set block [ord::get_db_block]
set root [[$block findBTerm $clock_port] getNet]
if {$root eq "NULL"} {
  error "no net on port $clock_port"
}
set cells_at [dict create]
set sinks {}
set front [list [list $root 0]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")}]
      if {!$passes} {
        if {[[$inst getMaster] isBlock]} {
          set kind macro
        } elseif {[string match spare_* [$inst getName]]} {
          set kind spare
        } else {
          set kind register
        }
        lappend sinks [list [$inst getName]/$pin $kind $level]
        continue
      }
      dict lappend cells_at [expr {$level + 1}] $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  set front $next
}

# Levels
set masters [lsort -unique [concat {*}[dict values $cells_at]]]
puts "level [join $masters { }] registers spares macros"
foreach level [lsort -integer [dict keys $cells_at]] {
  set counts {}
  set placed [dict get $cells_at $level]
  foreach master $masters {
    lappend counts [llength [lsearch -all -exact $placed $master]]
  }
  foreach kind {register spare macro} {
    lappend counts [llength [lsearch -all -inline -exact -index 2 \
      [lsearch -all -inline -exact -index 1 $sinks $kind] $level]]
  }
  puts "$level [join $counts { }]"
}
set totals {}
foreach master $masters {
  lappend totals $master [llength [lsearch -all -exact [concat {*}[dict values $cells_at]] $master]]
}
puts "cells $totals"

# Arrival of the rising clock edge at the sinks, late and early
report_clock_latency -digits 3
foreach kind {register spare macro} {
  set kind_sinks [lsearch -all -inline -exact -index 1 $sinks $kind]
  if {[llength $kind_sinks] == 0} {
    continue
  }
  set late {}
  set early {}
  foreach sink $kind_sinks {
    set pin [get_pins [lindex $sink 0]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "%s %s: %d sinks, late arrival %.3f to %.3f ns (spread %.3f), early arrival %.3f to %.3f ns" \
    $corner $kind [llength $late] [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end]]
}
