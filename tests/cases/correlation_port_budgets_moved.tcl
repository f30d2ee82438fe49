# Two port budgets 60 ps tighter in the flat sessions alone, written as the constraints write them: the setup
# budget of cluster_in[13] (3.3 ns) and the hold budget of stub0_data[0] (0 ns). Both paths are among the worst
# port paths of their check (cluster_in[13] is the worst input path at both corners in release 3.0.1), and each must
# differ by more than the limit.
# expect: FAIL func slow setup cluster_in[13] -> u_receiver.in_word[13]$_DFF_PP0_/D: flat
# expect: FAIL func fast setup cluster_in[13] -> u_receiver.in_word[13]$_DFF_PP0_/D: flat
# expect: FAIL func slow hold u_port0.u_data.q[0]$_DFF_PP0_/Q -> stub0_data[0]: flat
# expect: FAIL shift fast hold u_port0.u_data.q[0]$_DFF_PP0_/Q -> stub0_data[0]: flat
set input [get_ports {cluster_in[13]}]
set output [get_ports {stub0_data[0]}]
unset_input_delay -clock clk_core -max $input
set_input_delay {*}[at_mean_arrival clk_core] -max -add_delay 3.36 $input
unset_output_delay -clock clk_link -min $output
set_output_delay {*}[at_mean_arrival clk_link] -min -add_delay -0.06 $output
puts "case: the cluster_in\[13\] setup and stub0_data\[0\] hold budgets 60 ps tighter"
