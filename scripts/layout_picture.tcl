# Picture of a placed level from its DEF

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/flow/$level/settings.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(DEF)

# Spare cells, highlighted and labelled by cluster
set spares [select -type Inst -name "spare_*" -highlight 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([a-z]+)_(\d+)_} [$inst getName] -> domain number]} {
    set box [$inst getBBox]
    dict lappend clusters "$domain $number" [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
dict for {cluster points} $clusters {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 6}]
  add_label -position [list $x $y] -anchor "bottom center" -color white -size 14 \
    "[expr {[lindex $cluster 0] eq "core" ? "S" : "L"}][scan [lindex $cluster 1] %d]"
}
puts "spare cells highlighted: $spares in [dict size $clusters] clusters"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {min(1600, int(ceil(double([$die dx]) / [$die dy] * 1200)))}]
save_image -width $width \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
