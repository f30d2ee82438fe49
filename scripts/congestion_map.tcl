# Routing congestion map of a level after global route

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

# The heat maps exist only in a GUI session, which runs off screen here
if {![gui::enabled]} {
  error "the congestion map needs openroad -gui"
}
# The flow puts antenna diodes beside partitions before global route, and this
# map leaves them out, so it stands only for levels without hard blocks.
if {[llength $hard_blocks] > 0} {
  error "$level holds partitions, whose antenna diodes this map leaves out"
}

# Clock tree DEF
# The router's own database cannot be read here, so global route is run again.
# The constraints mark the clock nets, which keep to the clock layers.
read_physical_views
read_def $build_dir/4_cts.def
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Global route with the flow's settings
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_messages [list global_route -allow_congestion -verbose -congestion_iterations 100]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_messages -> overflow]} {
  error "global route printed no congestion table"
}
puts "global_route_overflow $overflow"

# Heat map with the macro outlines
# Each gcell shows the worse of its horizontal and vertical usage against all
# tracks, and the tracks that the layer adjustments keep back count as used.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set width [expr {min(1600, int(ceil(double([$die dx]) / [$die dy] * 1200)))}]
save_image -width $width \
  -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
