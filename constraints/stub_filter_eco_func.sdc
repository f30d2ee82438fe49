# Stub class filter as inserted into the top, for its synthesis alone
#
# Its inputs come straight from the top's registers and its outputs feed the FIFO write and the reply register,
# so a third of the core period is given to the wires at each side.

create_clock -name clk_core -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

set_input_delay -clock clk_core -max 2.8 [all_inputs -no_clocks]
set_input_delay -clock clk_core -min 0.1 [all_inputs -no_clocks]
set_output_delay -clock clk_core -max 2.8 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
