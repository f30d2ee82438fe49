# Pictures of the ECO's cells on the routed top

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source $root/flow/stub_finder/settings.tcl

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

# Cells without their wires; new flops in one colour, the other new cells in another
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name {u_filter.*} -highlight 0
select -type Inst -name {eco1_*} -highlight 1
gui::clear_selections

set die [$block getDieArea]
set width [expr {min(1600, int(ceil(double([$die dx]) / [$die dy] * 1200)))}]
save_image -width $width \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)

# Region of the new cells, with a margin
set x0 {}
foreach inst [$block getInsts] {
  if {![string match u_filter.* [$inst getName]] && ![string match eco1_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {$x0 eq ""} {
  error "no cell of the ECO in $::env(DEF)"
}
set margin [expr {20 * $dbu}]
set corners [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set area [lmap value $corners {expr {double($value) / $dbu}}]
save_image -width 1600 -area $area $::env(ZOOM_PICTURE)

foreach picture [list $::env(PICTURE) $::env(ZOOM_PICTURE)] {
  if {![file exists $picture]} {
    error "no picture written to $picture"
  }
}
