# Port slacks of a block through its own timing model, one corner a session

set corner $::env(CORNER)
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Clocks, drivers, loads and port groups of the block
source $::env(BUDGETS)

# Libraries: the cells of the drivers, and the view
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW)
set view_cells [get_lib_cells -quiet */$block]
if {[llength $view_cells] != 1} {
  error "$::env(VIEW) holds [llength $view_cells] cells named $block"
}

# One-cell wrapper
# The wrapper's ports carry the block's names, so that the budgets below name the same ports as the constraints.
set buses {}
set ports [$view_cells liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set direction [sta::liberty_port_direction $port]
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$} [$port name] -> base bit]} {
    error "port [$port name] of the view has no plain name"
  }
  if {[dict exists $buses $base]} {
    lassign [dict get $buses $base] known high low
    if {$known ne $direction || $bit eq "" || $high eq ""} {
      error "port [$port name] of the view does not fit its bus $base"
    }
    dict set buses $base [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
  } else {
    dict set buses $base [list $direction $bit $bit]
  }
}
$ports finish

set wrapper $out_dir/${block}_wrapper.v
set file [open $wrapper w]
puts $file "module ${block}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base shape} $buses {
  lassign $shape direction high low
  puts $file [expr {$high eq "" ? "  $direction $base;" : "  $direction \[$high:$low\] $base;"}]
}
set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
puts $file "  $block u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${block}_wrapper

# Reference arrivals
# The port budgets count from the clock's arrival at a reference register inside the block, which no timing model
# holds. A clock report of the routed block gives it at each corner (ARRIVALS, one or more files), and each budget
# below is moved by it to the clock pin, late for setup and early for hold, as the timer does with a reference pin.
set arrivals {}
foreach name $::env(ARRIVALS) {
  set file [open $name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^reference (\S+) (\S+): (\S+), early (\S+), late (\S+) ns$} $line -> clock at pin early late]
        && $at eq $corner} {
      dict set arrivals $clock [list $early $late $pin]
    }
  }
  close $file
}

# Clocks
dict for {clock figures} $clocks {
  lassign $figures period setup_uncertainty hold_uncertainty
  if {![dict exists $arrivals $clock]} {
    error "no reference arrival of $clock at the $corner corner in $::env(ARRIVALS)"
  }
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
  lassign [dict get $arrivals $clock] early late pin
  puts [format "reference %s: %s, early %.4f, late %.4f ns" $clock $pin $early $late]
}
set_propagated_clock [all_clocks]

# Function mode, drivers, loads and derates of the block's surroundings
surroundings

# Port budgets
dict for {group budget} $groups {
  lassign $budget patterns direction clock most least
  lassign [dict get $arrivals $clock] early late
  set group_ports [get_ports -quiet $patterns]
  if {[llength $group_ports] == 0} {
    error "no port of the view matches $group ($patterns)"
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$most + $late}] $group_ports
    set_input_delay -clock $clock -min [expr {$least + $early}] $group_ports
  } else {
    set_output_delay -clock $clock -max [expr {$most - $late}] $group_ports
    set_output_delay -clock $clock -min [expr {$least - $early}] $group_ports
  }
}

# Slacks
# Setup is read at the slow corner and hold at the fast one. Every port of a group gets a line, "none" where no
# path reaches it.
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set results [open $out_dir/port_slack.tsv w]
puts $results "# view $::env(VIEW)"
puts $results "# corner $corner, $check"
set report $out_dir/$check.rpt
file delete $report
set grouped {}
dict for {group budget} $groups {
  lassign $budget patterns direction
  set way [dict get {input -from output -to} $direction]
  set worst ""
  foreach port [get_ports $patterns] {
    set slack none
    foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[$end slack] * 1e9}]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    set name [get_full_name $port]
    lappend grouped $name
    if {$slack ne "none"} {
      set slack [format %.4f $slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    puts $results "port\t$group\t$check\t$name\t$slack\t$direction"
  }
  if {$worst eq ""} {
    puts "$group $check: no path"
    continue
  }
  lassign $worst slack name
  puts $results "group\t$group\t$check\t$name\t$slack"
  puts [format "%-14s %s %9.4f ns at %s" $group $check $slack $name]
  report_checks $way [get_ports $name] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 4 \
    >> $report
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    puts $results "untimed\t[get_full_name $port]"
  }
}
close $results
