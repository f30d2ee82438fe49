# The setup budget of scan_out[0] 4.83 ns tighter (6.83 ns), written as the constraints write it, in both sessions.
# At the slow corner in func release 3.0's output then meets it with the reference read on the data path's side
# (+0.08 ns) and misses it on the capture side (-0.09 ns), where the reference register's early arrival and the
# credit of the shared clock path count. The value is release 3.0's (the baseline's was 4.6 ns): a layout that
# moves this output's slack by more than 0.08 ns needs another.
# expect: FAIL func slow setup scan_out[0]: -
# expect: ns with the reference on the capture side, the budget is not met
# expect: FAIL correlation:
set output [get_ports {scan_out[0]}]
unset_output_delay -clock clk_core -max $output
set_output_delay {*}[at_mean_arrival clk_core] -max -add_delay 6.83 $output
puts "case: the scan_out\[0\] setup budget 4.83 ns tighter"
