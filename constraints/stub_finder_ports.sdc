# Stub finder ports, crossings, derates and design rules, read by both modes after their clocks

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core: cluster bus
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.3 [get_ports cluster_in*]
set_input_delay {*}$core -min 0.0 [get_ports cluster_in*]

# clk_core: scan chains 0 to 7
# Test pins are held to 2 ns either way, which the tester meets at 25 MHz and which func closes too
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_link: stub ports
set link [at_mean_arrival clk_link]
set_input_delay {*}$link -max 5.0 [get_ports {stub0_ready stub1_ready}]
set_input_delay {*}$link -min 0.0 [get_ports {stub0_ready stub1_ready}]
set_output_delay {*}$link -max 5.6 [get_ports {stub0_data* stub0_valid stub1_data* stub1_valid}]
set_output_delay {*}$link -min 0.0 [get_ports {stub0_data* stub0_valid stub1_data* stub1_valid}]

# clk_link: scan chain 8
set_input_delay {*}$link -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$link -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[8]}]

# Core and link crossings
# The two clocks are asynchronous in func. Gray-coded pointers, reset releases and the words that they qualify
# cross through synchronizers, so each path is bounded to one core period (the shorter clock), which keeps the bits
# of a pointer within one capture edge of each other. Hold has no meaning between unrelated edges. In shift the
# functional crossings carry no data, and the same bound is kept.
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# No hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Same bound from link to core
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# No hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Asynchronous resets
# Both resets assert asynchronously and are released through a synchronizer in each domain (in shift, test mode
# takes them straight to the registers, and the tester holds them steady while it shifts). The zero input delays
# only name each pin's own clock.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_link 0.0 [get_ports rst_link_n]
# Assertion is bounded to one core period to every clear pin, in either domain
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# The release is synchronized, so the raw pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
