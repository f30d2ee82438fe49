# The hold budget of stub0_ready 80 ps tighter (-0.08 ns), written as the constraints write it, so that the session
# reads the port 80 ps early
set input [get_ports stub0_ready]
unset_input_delay -clock clk_link -min $input
set_input_delay {*}[at_mean_arrival clk_link] -min -add_delay -0.08 $input
puts "case: the stub0_ready hold budget 80 ps tighter"
