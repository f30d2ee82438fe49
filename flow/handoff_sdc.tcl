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

# Reference registers
# The port budgets name the register nearest the mean clock arrival at every corner at once. The standalone copy
# of the constraints names these registers instead of asking for them.
set reference_pins {}
if {[info exists ::env(REFERENCES)]} {
  set file [open $::env(REFERENCES) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "no reference register for $name: $words"
    }
    dict set reference_pins $name [lindex $words 3]
    puts $file "$name [get_full_name [lindex $words 3]]"
  }
  close $file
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
      set earliest ""
      set latest ""
      set middles {}
      foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
          error "no instance [get_full_name [$pin instance]] in the database"
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lassign [rising_arrival $pin $name $scene] early late
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
        lappend middles [expr {($early + $late) / 2}]
      }
      puts $file [format "registers %s %s: %d, early %.3f, late %.3f, mean %.3f ns" $name $scene \
        [llength $middles] $earliest $latest [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
      if {[dict exists $reference_pins $name]} {
        set pin [dict get $reference_pins $name]
        lassign [rising_arrival $pin $name $scene] early late
        puts $file [format "reference %s %s: %s, early %.4f, late %.4f ns" $name $scene [get_full_name $pin] \
          $early $late]
      }
    }
    puts $file ""
  }
  close $file
}
