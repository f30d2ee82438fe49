# Constraints of one mode on the routed level at all three corners: the constraints as the timer holds them, the
# reference registers of the port budgets and the clock arrivals

source [file join [file dirname [info script]] handoff_common.tcl]

read_db $build_dir/6_final.odb
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $build_dir/handoff
file mkdir $work_dir
foreach scene $corners {
  read_spef -corner $scene $handoff_dir/${level}_$scene.spef
}

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(EFFECTIVE_SDC)

# Rising-edge arrivals at the level's own registers
# Each entry is a register's clock pin with its early and late arrival at one corner. Macros and partitions are
# left out, as sign-off leaves them out of its mean.
proc own_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      error "no instance [get_full_name [$pin instance]] in the database"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
  if {[llength $arrivals] == 0} {
    error "$clock reaches no register of $::level at the $scene corner"
  }
  return $arrivals
}

if {[info exists ::env(REFERENCES)] || [info exists ::env(CLOCK_REPORT)]} {
  set arrivals {}
  foreach clock [all_clocks] {
    foreach scene $corners {
      dict set arrivals [get_name $clock] $scene [own_arrivals [get_name $clock] $scene]
    }
  }
}

# Reference registers
# Sign-off times each mode and corner in a session of its own, so at each corner its budgets count from the register
# nearest the mean arrival at that corner, and the three corners may name three registers. The hand-off takes
# sign-off's picks from its timing facts (SIGNOFF_FACTS, one file a corner) and holds each to this session: the
# register must be one of the level's own, and no more than REFERENCE_LIMIT farther from the mean here than this
# session's own nearest register. Many registers lie within a femtosecond of the mean, so the two need not be the
# same register.
set reference_pins {}
if {[info exists ::env(REFERENCES)]} {
  set facts [dict create {*}[string map {= " "} $::env(SIGNOFF_FACTS)]]
  set limit $::env(REFERENCE_LIMIT)
  set file [open $::env(REFERENCES) w]
  set notes [open $::env(REFERENCES).log w]
  foreach scene $corners {
    if {![dict exists $facts $scene]} {
      error "no sign-off timing facts for the $scene corner in SIGNOFF_FACTS"
    }
    set picked {}
    set handle [open [dict get $facts $scene]]
    foreach line [split [read $handle] "\n"] {
      set words [split $line "\t"]
      if {[lindex $words 0] eq "reference"} {
        dict set picked [lindex $words 1] [lindex $words 2]
      }
    }
    close $handle
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $picked $name]} {
        error "[dict get $facts $scene] names no reference register for $name"
      }
      set pin [dict get $picked $name]
      set entries [dict get $arrivals $name $scene]
      set middles [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set index [lsearch -exact -index 0 $entries $pin]
      if {$index < 0} {
        error "sign-off's reference register $pin for $name at the $scene corner is no register of $level here"
      }
      set offset [expr {[lindex $middles $index] - $mean}]
      set nearest [lindex [lsort -real -index 1 [lmap entry $entries middle $middles {
        list [lindex $entry 0] [expr {abs($middle - $mean)}]
      }]] 0]
      if {abs($offset) > [lindex $nearest 1] + $limit} {
        error [format "sign-off's reference register %s for %s at the %s corner is %.2f ps from the mean here, the\
          nearest (%s) %.2f ps" $pin $name $scene [expr {$offset * 1000}] [lindex $nearest 0] \
          [expr {[lindex $nearest 1] * 1000}]]
      }
      dict set reference_pins $name $scene [get_pins $pin]
      puts $file "$name $scene $pin"
      puts $notes [format "%s %s: sign-off's %s at %+.3f ps from the mean of %d registers (%.6f ns), nearest\
here %s at %.3f ps" $name $scene $pin [expr {$offset * 1000}] [llength $entries] $mean [lindex $nearest 0] \
        [expr {[lindex $nearest 1] * 1000}]]
    }
  }
  close $file
  close $notes
}

# Clock arrivals
# Early and late latency at the level's registers, and with the partitions' own trees from their timing views,
# then the arrival at each partition's clock pin, and the spread and mean of the rising edge at the level's own
# registers, to which the port budgets refer. A timing run on the top's model adds the rising edge at each
# reference register to the budgets, so that is given too (rising_arrival, in flow/handoff_common.tcl).
if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  foreach scene $corners {
    puts $file "corner $scene"
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 3]
    puts $file $text
    if {[llength $hard_blocks] > 0} {
      puts $file "with the partitions' own trees"
      with_output_to_variable text \
        [list report_clock_latency -scenes $scene -include_internal_latency -digits 3]
      puts $file $text
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $hard_blocks} {
          foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
            puts $file "arrival at [get_full_name $pin]\n$text"
          }
        }
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set entries [dict get $arrivals $name $scene]
      set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
      set middles [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
      puts $file [format "registers %s %s: %d, early %.3f, late %.3f, mean %.3f ns" $name $scene \
        [llength $middles] $earliest $latest [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
      if {[dict exists $reference_pins $name $scene]} {
        set pin [dict get $reference_pins $name $scene]
        lassign [rising_arrival $pin $name $scene] early late
        puts $file [format "reference %s %s: %s, early %.4f, late %.4f ns" $name $scene [get_full_name $pin] \
          $early $late]
      }
    }
    puts $file ""
  }
  close $file
}
