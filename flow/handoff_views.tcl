# Hand-off views of the routed top at the corner of this session: its timing model, and in the slow session its
# abstract

source [file join [file dirname [info script]] handoff_common.tcl]

# The partition's own timing model and abstract are the ones the top was built and signed off with, and are
# copied by the make rules.
if {[llength $hard_blocks] == 0} {
  exit
}

read_db $build_dir/6_final.odb
set out_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $build_dir/handoff
file mkdir $out_dir $work_dir

# Parasitics: sign-off's extraction of this corner, as handed off
read_spef $out_dir/${level}_$corner.spef

# Constraints without driving cells
# As for the partition's views, a driving cell at the inputs would be counted into every arc of the model. The
# derates stay, and are noted for the delay tables below.
set sdc_dir $work_dir/constraints
file mkdir $sdc_dir
set derates {}
foreach name [glob [file dirname $::env(SDC)]/${level}_*.sdc] {
  set source [open $name]
  set copy [open $sdc_dir/[file tail $name] w]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> \
              timing value kind]} {
        error "[file tail $name]: the delay tables below cannot follow this derate: $line"
      }
      dict set derates $timing $kind $value
    }
    puts $copy $line
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_constraints $sdc_dir/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]

# Timing model
set written $work_dir/${level}_${corner}_written.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $written

# Derated delay tables
# The model writer derates the checks but writes the delays from the clock pins to the outputs, and the clock tree
# delays, at nominal values, which left the outputs up to 0.29 ns faster than sign-off at the slow corner. Cells and
# nets carry the same derates, so each delay table is scaled by the early derate in the groups that hold early
# times (those with an sdf_cond, and the minimum clock tree path) and by the late one in the others. Transitions
# and checks stay as written.
foreach timing {early late} {
  if {![dict exists $derates $timing cell] || ![dict exists $derates $timing net]
      || [dict get $derates $timing cell] != [dict get $derates $timing net]} {
    error "the $timing derates of cells and nets differ or are missing: $derates"
  }
}
set early [dict get $derates early cell]
set late [dict get $derates late cell]

proc derated_group {lines early late} {
  set factor $late
  foreach line $lines {
    if {[regexp {^\s*sdf_cond\s*:} $line] || [regexp {^\s*timing_type\s*:\s*min_clock_tree_path\s*;} $line]} {
      set factor $early
    }
  }
  set table ""
  set values 0
  set scaled {}
  foreach line $lines {
    regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> table
    if {[regexp {^\s*values\s*\(} $line]} {
      set values 1
    }
    if {$values && $table in {cell_rise cell_fall}} {
      if {![regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
        error "a value line without numbers in quotes: $line"
      }
      set numbers [lmap number [split $numbers ,] { format %.5f [expr {$number * $factor}] }]
      set line $head[join $numbers ,]$tail
      incr ::derated_lines
    }
    if {[string match {*);*} $line]} {
      set values 0
    }
    lappend scaled $line
  }
  return $scaled
}

set file [open $written]
set lines [split [read $file] "\n"]
close $file
set ::derated_lines 0
set group {}
set depth 0
set model {}
foreach line $lines {
  if {[llength $group] == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group] > 0} {
    lappend group $line
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$depth == 0} {
      lappend model {*}[derated_group $group $early $late]
      set group {}
    }
    continue
  }
  lappend model $line
  if {[regexp {^\s*library\s*\(} $line]} {
    lappend model [format "  /* Delay tables derated after writing: early %s, late %s. */" $early $late]
  }
}
if {[llength $group] > 0 || $::derated_lines == 0} {
  error "$written: its timing groups were not read to the end, or hold no delay table"
}
set file [open $out_dir/${level}_$corner.lib w]
puts -nonewline $file [join $model "\n"]
close $file
puts "derated $::derated_lines lines of delay tables by $early and $late"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
