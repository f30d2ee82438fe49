# The setup budget of scan_out[0] 4.6 ns tighter (6.6 ns), written as the constraints write it, in both sessions. At
# the slow corner in func the baseline's output then meets it with the reference read on the data path's side
# (+0.16 ns) and misses it on the capture side (-0.17 ns), where the reference register's early arrival and the
# credit of the shared clock path count. The value is the baseline's: a layout that moves this output's slack by
# more than 0.16 ns needs another.
# expect: FAIL func slow setup scan_out[0]: -
# expect: ns with the reference on the capture side, the budget is not met
# expect: FAIL correlation:
set output [get_ports {scan_out[0]}]
unset_output_delay -clock clk_core -max $output
set_output_delay {*}[at_mean_arrival clk_core] -max -add_delay 6.6 $output
puts "case: the scan_out\[0\] setup budget 4.6 ns tighter"
