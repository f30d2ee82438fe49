# The setup budget of stub0_valid 80 ps tighter (5.68 ns), written as the constraints write it, so that the session
# reads the port 80 ps early
set output [get_ports stub0_valid]
unset_output_delay -clock clk_link -max $output
set_output_delay {*}[at_mean_arrival clk_link] -max -add_delay 5.68 $output
puts "case: the stub0_valid setup budget 80 ps tighter"
