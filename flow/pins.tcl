# Pins on the south edge in the order of pin_plan, groups apart, centred

set pin_groups {}
set pin_count 0
foreach group $pin_plan {
  set members {}
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {[llength $names] == 0} {
      error "pin plan entry $pattern matches no port"
    }
    # Bus bits run from the highest index in the west
    lappend members {*}[lsort -decreasing -command compare_bits $names]
  }
  lappend pin_groups $members
  incr pin_count [llength $members]
}
set port_count [llength [get_ports *]]
if {$pin_count != $port_count} {
  error "pin plan places $pin_count of $port_count ports"
}

set die [$block getDieArea]
set plan_width [expr {($pin_count - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $pin_group_gap}]
set x [snap_down [expr {([microns [$die xMax]] - $plan_width) / 2}] 0.48]
foreach group $pin_groups {
  foreach name $group {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $pin_group_gap}]
}
