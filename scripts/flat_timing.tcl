# Flat timing of the top with its four partitions, one mode and corner a session. With PARTITION_VIEW the
# partitions are their timing model instead, as in the top's sign-off.

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir [file normalize $::env(OUT_DIR)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries: the cell Liberty that sign-off reads (the flow platform's copy) and the kit's SRAMs
set library_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Netlists of sign-off's runs, the partition's linked under each of its instances
set flat [expr {![info exists ::env(PARTITION_VIEW)]}]
if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
} else {
  read_lef [file dirname $::env(PARTITION_VIEW)]/event_partition.lef
  read_liberty $::env(PARTITION_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(DESIGN)

# Parasitics of sign-off's runs at this corner
proc read_parasitics {} {
  global flat partitions
  read_spef $::env(TOP_SPEF)
  if {$flat} {
    foreach partition $partitions {
      read_spef -path $partition $::env(PARTITION_SPEF)
    }
  }
}
read_parasitics

# Constraints
# A warning while the SDC is read is a name that matched nothing
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(SDC)]
foreach line [split $messages "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    puts "FAIL constraints: $line"
    exit 1
  }
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The ports' loads are set after the constraints have asked for clock arrivals, and the timer takes a load set then
# only with the parasitics read again, as sign-off reads them.
read_parasitics

# A failing case of the check, planted after the constraints and before the budgets are pointed at their register,
# so that a budget written as the constraints write it is treated as theirs
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Reference registers of the port budgets
# Sign-off times the top with the partitions as models, so each budget counts from the top's own register nearest
# the mean clock arrival at the top's own registers, at this corner. The constraints' helper sees the partitions'
# registers too once they are linked flat, so every budget is pointed again at the register picked as sign-off
# picks it. An arrival is the middle of the early and late rising edge, which is the nominal one under the
# constraints' even derates.
proc own_register {pin} {
  global partitions
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return 0
    }
  }
  set master [[sta::sta_to_db_inst $instance] getMaster]
  expr {![$master isBlock] && ![$master isPad]}
}

proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]
      || ![string is double -strict $late]} {
    puts "FAIL references: no rising arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  list $early $late
}

set references {}
set reference_arrivals {}
set file [open $out_dir/references.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    if {[own_register $pin]} {
      lassign [rising_arrival $pin $name] early late
      lappend arrivals [list $pin [expr {($early + $late) / 2}] $early $late]
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index end [lmap entry $arrivals {
    list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0]
  lassign $nearest pin arrival early late
  dict set references $name $pin
  dict set reference_arrivals $name [dict create -min $early -max $late]
  puts $file [join [list reference $name [get_full_name $pin] [format %.6f $arrival] [llength $arrivals] \
    [format %.6f $mean]] "\t"]
  puts [format "reference %s: %s at %.4f ns (%.4f to %.4f), mean of %d registers %.4f ns" $name \
    [get_full_name $pin] $arrival $early $late [llength $arrivals] $mean]
}
close $file

# An input budget keeps its reference pin. An output budget is set against the clock's edge instead, less the
# reference register's arrival on the data path's side, late for setup and early for hold. Sign-off's timer reads a
# reference pin on an output that way, while the layout tool takes the capture side and credits the clock path
# that the register shares with the launch, which moved the output slacks of release 2.0 by 46 to 335 ps.
proc port_delays {file} {
  write_sdc -no_timestamp -digits 6 $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set delays {}
  set others {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) (.*\[get_ports \{([^\}]*)\}\])$} $line -> direction value rest port]} {
      lappend delays [list $direction $port $value $rest]
    } elseif {![string match "#*" $line]} {
      lappend others $line
    }
  }
  list $delays [lsort $others]
}

lassign [port_delays $out_dir/constraints_helper.sdc] delays others
set pinned {}
set expected {}
set pin_pattern {-reference_pin \[get_pins \{[^\}]*\}\]}
foreach delay $delays {
  lassign $delay direction port value rest
  if {[regexp -- $pin_pattern $rest]} {
    dict set pinned [list $direction $port] 1
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock] || ![dict exists $references $clock]} {
      puts "FAIL references: a budget without a register of the top to refer to: set_${direction}_delay $value $rest"
      exit 1
    }
    if {$direction eq "input"} {
      set pin [get_full_name [dict get $references $clock]]
      regsub -- $pin_pattern $rest "-reference_pin \[get_pins \{$pin\}\]" rest
    } else {
      set sides [regexp -all -inline {\-m(?:in|ax) } $rest]
      if {[llength $sides] != 1 || [string match "* -clock_fall *" $rest]} {
        puts "FAIL references: an output budget that is not for one side of the rising edge: $rest"
        exit 1
      }
      set value [expr {$value - [dict get $reference_arrivals $clock [string trim [lindex $sides 0]]]}]
      regsub -- " $pin_pattern" $rest "" rest
    }
  }
  lappend expected [list $direction $port $value $rest]
}

# Each port with a budget has all its delays taken off and set again, and the constraints written afterwards must
# hold the same delays but for the budgets' changes
set removals {}
foreach delay $delays {
  lassign $delay direction port value rest
  if {[dict exists $pinned [list $direction $port]]} {
    set options [expr {[regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock] ? [list -clock $clock] : {}}]
    if {[string match "* -clock_fall *" $rest]} {
      lappend options -clock_fall
    }
    dict set removals [list $direction $port $options] 1
  }
}
dict for {removal _} $removals {
  lassign $removal direction port options
  unset_${direction}_delay {*}$options [get_ports $port]
}
foreach delay $expected {
  lassign $delay direction port value rest
  if {[dict exists $pinned [list $direction $port]]} {
    uplevel #0 "set_${direction}_delay $value $rest"
  }
}
lassign [port_delays $out_dir/constraints.sdc] delays_after others_after
set wanted {}
foreach delay $expected {
  lassign $delay direction port value rest
  dict set wanted "set_${direction}_delay $rest" $value
}
set matched [expr {$others_after eq $others && [llength $delays_after] == [dict size $wanted]}]
foreach delay $delays_after {
  lassign $delay direction port value rest
  set key "set_${direction}_delay $rest"
  if {![dict exists $wanted $key] || abs([dict get $wanted $key] - $value) > 1e-5} {
    set matched 0
  }
}
if {!$matched} {
  puts "FAIL references: $out_dir/constraints.sdc holds other constraints than the budgets set again"
  exit 1
}
puts "references: [dict size $pinned] port budgets set again"

# Every net with a load carries parasitics. Macro outputs left open drive a
# net of their own that the extraction skips.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set file [open $out_dir/annotation.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL annotation report unread, see $out_dir/annotation.rpt"
  exit 1
}
set unannotated 0
set open_outputs 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
                     && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open_outputs
  } else {
    incr unannotated
    puts "no parasitics: $pin"
  }
}
if {$unannotated + $open_outputs != $listed} {
  puts "FAIL annotation report lists $listed drivers, [expr {$unannotated + $open_outputs}] read"
  exit 1
}

# Paths named by the correlation
# A start or end point on a partition's pin is passed through, so that the flat path runs on to the register
# inside. Each path gives its slack, the times of its check and every point of its data path (ns).
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
if {[info exists ::env(PATHS)]} {
  set file [open $::env(PATHS)]
  set paths [open $out_dir/paths.tsv w]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] id side start end
    set points {}
    if {[llength [get_ports -quiet $start]] == 1} {
      lappend points -from [get_ports $start]
    } else {
      lappend points -through [get_pins $start]
    }
    if {[llength [get_ports -quiet $end]] == 1} {
      lappend points -to [get_ports $end]
    } elseif {[string match "u_partition*/*" $end] && $flat} {
      lappend points -through [get_pins $end]
    } else {
      lappend points -to [get_pins $end]
    }
    set found [find_timing_paths {*}$points -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      puts $paths "none\t$id"
      continue
    }
    set path_end [lindex $found 0]
    puts $paths [join [list path $id [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
      [ns [$path_end slack]] [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] \
      [ns [$path_end target_clk_arrival]] [ns [$path_end target_clk_time]]] "\t"]
    foreach point [$path_end points] {
      set pin [$point pin]
      puts $paths [join [list point $id [get_full_name $pin] [get_property $pin direction] [ns [$point arrival]]] "\t"]
    }
  }
  close $file
  close $paths
}

# Each port's own worst path
# Sign-off lists the worst path to each end point only, so an input's worst path is missing there wherever it ends
# at a register whose worst path starts elsewhere. With PORT_SLACKS every data port gets the worst slack of the
# paths from or to it on the side of this corner (setup at slow, hold at fast), "none" where no path reaches it,
# and the other end of that path.
if {[info exists ::env(PORT_SLACKS)]} {
  set side [dict get {slow max fast min} $corner]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $out_dir/port_slacks.tsv w]
  puts $file "# $mode $corner, [dict get {max setup min hold} $side]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    set way [dict get {input -from output -to} $direction]
    set slack none
    set other none
    foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[$end slack] * 1e9}]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
        set other [get_full_name [if {$direction eq "input"} {$end pin} else {$end startpoint}]]
      }
    }
    if {$slack ne "none"} {
      set slack [format %.4f $slack]
    }
    puts $file "port\t$name\t$direction\t$slack\t$other"
  }
  puts $file "end"
  close $file
}

# Results
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 3 > $out_dir/hold.rpt
report_clock_latency -digits 3 > $out_dir/clock.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# Output budgets read both ways
# The budgets above read an output's reference register on the data path's side, as sign-off does. A timer that
# keeps the reference pin reads it on the capture side instead, early for setup and late for hold, and credits the
# clock path that the register shares with the launching one. With OUTPUT_READINGS, sign-off's timing facts of this
# mode and corner, every output with a budget gets its worst setup and hold slack both ways. For the second reading
# its budgets are set again as the constraints write them, with the reference pin at sign-off's register, so this
# comes after every other result. The credit depends on the register, and this session may pick a neighbour of
# sign-off's a femtosecond away from the mean but elsewhere in the tree.
proc worst_to {port side} {
  set slack none
  set start none
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$end slack] * 1e9}]
    if {$slack eq "none" || $value < $slack} {
      set slack [format %.4f $value]
      set start [get_full_name [$end startpoint]]
    }
  }
  list $slack $start
}

if {[info exists ::env(OUTPUT_READINGS)]} {
  set outputs {}
  foreach delay $delays {
    lassign $delay direction port value rest
    if {$direction eq "output" && [dict exists $pinned [list output $port]]} {
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock
      dict set outputs $port $clock
    }
  }
  if {[dict size $outputs] == 0} {
    puts "FAIL output readings: no output budget refers to a register"
    exit 1
  }
  set picked {}
  set file [open $::env(OUTPUT_READINGS)]
  foreach line [split [read $file] "\n"] {
    set words [split $line "\t"]
    if {[lindex $words 0] eq "reference"} {
      dict set picked [lindex $words 1] [lindex $words 2]
    }
  }
  close $file
  foreach clock [lsort -unique [dict values $outputs]] {
    if {![dict exists $picked $clock] || [llength [get_pins -quiet [dict get $picked $clock]]] != 1} {
      puts "FAIL output readings: no reference register of sign-off for $clock in $::env(OUTPUT_READINGS)"
      exit 1
    }
  }
  set readings {}
  dict for {port clock} $outputs {
    foreach side {max min} {
      dict set readings $port $side [worst_to [get_ports $port] $side]
    }
  }

  dict for {removal _} $removals {
    lassign $removal direction port options
    if {$direction eq "output"} {
      unset_output_delay {*}$options [get_ports $port]
    }
  }
  foreach delay $delays {
    lassign $delay direction port value rest
    if {$direction eq "output" && [dict exists $outputs $port]} {
      set pin [dict get $picked [dict get $outputs $port]]
      regsub -- $pin_pattern $rest "-reference_pin \[get_pins \{$pin\}\]" rest
      uplevel #0 "set_output_delay $value $rest"
    }
  }
  # A reference pin that the timer dropped would give the data path's reading twice
  lassign [port_delays $out_dir/constraints_capture_side.sdc] capture_delays
  set referenced 0
  foreach delay $capture_delays {
    lassign $delay direction port value rest
    if {$direction eq "output" && [dict exists $outputs $port] && [regexp -- $pin_pattern $rest]} {
      incr referenced
    }
  }
  set wanted 0
  foreach delay $delays {
    if {[lindex $delay 0] eq "output" && [dict exists $outputs [lindex $delay 1]]} {
      incr wanted
    }
  }
  if {$referenced != $wanted} {
    puts "FAIL output readings: $referenced of $wanted output delays hold their reference pin once set again"
    exit 1
  }

  set file [open $out_dir/outputs.tsv w]
  puts $file "# $mode $corner: output, clock, check, slack with the reference on the data path's side and on the\
    capture side (ns), and the worst path's start point on each"
  dict for {port clock} $outputs {
    foreach side {max min} {
      lassign [dict get $readings $port $side] data data_start
      lassign [worst_to [get_ports $port] $side] capture capture_start
      puts $file [join [list output $port $clock [dict get {max setup min hold} $side] $data $capture $data_start \
        $capture_start] "\t"]
    }
  }
  puts $file "end"
  close $file
  puts "output readings: [dict size $outputs] outputs timed with the reference on both sides"
}

set kind [expr {$flat ? "flat" : "hierarchical"}]
set summary [format "%s timing %s %s: setup %.3f ns, hold %.3f ns, %d drivers without parasitics (%d open outputs)" \
  $kind $mode $corner $setup $hold $unannotated $open_outputs]
set file [open $out_dir/summary.txt w]
puts $file $summary
close $file
puts $summary

set failures {}
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
if {[llength $failures] > 0} {
  puts "FAIL $kind timing $mode $corner: [join $failures {, }]"
  exit 1
}
puts "PASS $kind timing $mode $corner"
