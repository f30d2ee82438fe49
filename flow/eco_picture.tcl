# Pictures of a metal-only change: the spare cells that it used, and their new nets

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/flow/$::env(LEVEL)/settings.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells named by the reconnection table
set used {}
set file [open $::env(ECO_TABLE)]
foreach line [split [read $file] "\n"] {
  set name [lindex [split $line "\t"] 0]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}
close $file
if {[llength $used] == 0} {
  error "no spare cells in $::env(ECO_TABLE)"
}

# Wires stay out of the picture, so that the highlighted nets stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
set unused [select -type Inst -name "spare_*" -highlight 0]
foreach name $used {
  select -type Inst -name $name -highlight 1
}
set nets [select -type Net -name "eco_*" -highlight 2]
puts "used spare cells highlighted: [llength $used], new nets: $nets"

# Labels of the clusters that the change used
set clusters [dict create]
foreach name $used {
  regexp {^spare_([a-z]+)_(\d+)_} $name -> domain number
  set box [[$block findInst $name] getBBox]
  dict lappend clusters "$domain $number" [$box xMin] [$box yMax]
}
dict for {cluster points} $clusters {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  set x [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 6}]
  set count [expr {[llength $points] / 2}]
  add_label -position [list $x $y] -anchor "bottom left" -color white -size 14 \
    "S[scan [lindex $cluster 1] %d]: $count cells"
}

set die [$block getDieArea]
set width [expr {min(1600, int(ceil(double([$die dx]) / [$die dy] * 1200)))}]
save_image -width $width \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)
save_image -width 1400 -area $::env(ZOOM_AREA) $::env(ZOOM_PICTURE)
foreach picture [list $::env(PICTURE) $::env(ZOOM_PICTURE)] {
  if {![file exists $picture]} {
    error "no picture written to $picture"
  }
}
