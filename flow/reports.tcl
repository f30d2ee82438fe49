# Stage reports: paths, limits, clocks and a summary of figures per corner

proc report_stage {stage} {
  global report_dir corners
  set prefix $report_dir/$stage

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -scenes [lindex $corners 0] > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -scenes [lindex $corners end] > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

  set clock_report [open ${prefix}_clock.rpt w]
  foreach corner $corners {
    puts $clock_report "corner $corner"
    foreach command [list \
      [list report_clock_latency -scenes $corner -digits 3] \
      [list report_clock_skew -scenes $corner -digits 3] \
      [list report_clock_skew -hold -scenes $corner -digits 3]] {
      with_output_to_variable text $command
      puts $clock_report $text
    }
  }
  close $clock_report

  # One figure a line, for the run table
  with_output_to_variable area report_design_area
  set lines [list [string trim $area]]

  # Cells, with the spare clusters apart
  set cells 0
  set spares 0
  set spare_area 0.0
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]} {
      incr spares
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      dict set clusters $cluster 1
    }
  }
  lappend lines "cells $cells" "spare_cells $spares" "spare_clusters [dict size $clusters]" \
    [format "spare_area_um2 %.0f" $spare_area]
  foreach corner $corners {
    lappend lines \
      [format "setup_wns_%s %.3f" $corner [expr {min(0.0, [worst_slack -max -scene $corner])}]] \
      [format "setup_tns_%s %.3f" $corner [total_negative_slack -max -scene $corner]] \
      [format "setup_worst_%s %.3f" $corner [worst_slack -max -scene $corner]] \
      [format "hold_worst_%s %.3f" $corner [worst_slack -min -scene $corner]] \
      [format "hold_tns_%s %.3f" $corner [total_negative_slack -min -scene $corner]]
  }
  foreach kind {slew capacitance fanout} {
    lappend lines "max_${kind}_violations [sta::max_${kind}_violation_count]"
  }
  set summary [open ${prefix}_summary.rpt w]
  puts $summary [join $lines "\n"]
  close $summary
  puts [join $lines "\n"]
}
