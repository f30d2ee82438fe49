# The clock root inside u_partition0 arrives 3 ns late, as it would behind a partition view with the wrong insertion
# delay, so paths from the top into that partition miss hold
# expect: FAIL flat timing func slow
# expect: hold slack -
set root_inputs {}
foreach pin [get_pins -of_objects [get_nets u_partition0/clk_core]] {
  if {[get_property $pin direction] eq "input" && ![get_property [get_property $pin instance] is_hierarchical]} {
    lappend root_inputs $pin
  }
}
if {[llength $root_inputs] != 1} {
  error "u_partition0/clk_core drives [llength $root_inputs] cells, not one root buffer"
}
set root [get_property [lindex $root_inputs 0] instance]
set_assigned_delay -cell -from [lindex $root_inputs 0] -to [get_pins -of_objects $root -filter "direction == output"] 3.0
puts "case: [get_full_name $root] delayed by 3 ns"
