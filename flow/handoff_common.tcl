# Libraries and settings of the hand-off's timing sessions, which time the routed level as sign-off does

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

source $flow_dir/$level/settings.tcl

# Corner libraries
# Sign-off reads the cell Liberty in CELL_LIB_DIR, the flow platform's copy, which is an earlier revision than the
# kit's own file that the layout steps read. The kit's revision gives each input pin a capacitance range, and its
# upper end slows every max path by a few percent, so the views would miss sign-off by some 100 ps on the long
# port paths if they were timed with it.
set corners $::env(CORNERS)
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
    $::env(CELL_LIB_DIR)/sg13g2_stdcell_[dict get $stdcell_corners $library_corner].lib
  foreach macro $sram_macros {
    read_liberty -corner $library_corner \
      $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $library_corner].lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $library_corner $::env(BLOCK_VIEWS)/${block}_$library_corner.lib
  }
}

# Constraints
# A warning while the SDC is read means a name that matched nothing, so it stops the session.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      error "constraints $sdc: $line"
    }
  }
}

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}
