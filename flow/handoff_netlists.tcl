# Final netlists of a routed level, with and without the physical cells

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_final.odb
set out_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $out_dir

# Physical cells
# Fill, decap, antenna, well tap and end cap cells are taken by the LEF class of their master. The cell list names
# the same cells by their Liberty attributes, and the two must agree, so that neither source alone decides what
# the netlist loses. Tie cells drive constants and stay.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach class {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $class [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
}
set listed {}
set file [open $::env(PHYSICAL_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2 && [lindex $line 1] in {fill decap antenna tap}} {
    lappend listed [lindex $line 0]
  }
}
close $file
set physical [lsort -unique $physical]
if {$physical ne [lsort -unique $listed]} {
  error "physical cells by LEF class ($physical) differ from the cell list ($listed)"
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr placed
  }
}

write_verilog -include_pwr_gnd $out_dir/${level}_physical.v
write_verilog -remove_cells $physical $out_dir/$level.v

# Instances of physical cells in each file: all of them in the physical netlist, none in the other
proc count_instances {path masters} {
  set file [open $path]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)\s} $line -> word] && $word in $masters} {
      incr count
    }
  }
  close $file
  return $count
}
set in_physical [count_instances $out_dir/${level}_physical.v $physical]
set in_logical [count_instances $out_dir/$level.v $physical]
puts "Netlists: $placed physical cells placed, $in_physical in ${level}_physical.v, $in_logical in $level.v"
if {$in_physical != $placed || $in_logical != 0} {
  error "the netlists hold $in_physical and $in_logical of the $placed physical cells"
}
