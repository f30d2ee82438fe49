# Event partition ports, derates and design rules, read by both modes after their clocks

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Inputs from the top
# Each input leaves a top register: the crossing tap in front of this partition for the cluster bus, the reset
# synchronizer, and the configuration working copies, which all four partitions share from the configuration block
# in the strip. The scan inputs come from the test pins. Outside part at the slow corner, for the farthest case (the
# working copies, up to about 1.8 mm away): clock-to-output of sdfrbpq_1 0.40 ns, the wire repeated by buf_8 every
# 400 um 1.40 ns, 5% derate 0.09 ns, and up to 0.30 ns between that register's clock and this partition's mean
# arrival, 2.2 ns in all. We give it 3.0 ns, which leaves 8.3167 - 0.25 - 3.0 = 5.07 ns from the pin to the first
# register inside. The reset from the synchronizer is timed like the data, so recovery and removal are checked.
set inputs [get_ports {rst_core_n cluster_* vote_threshold* region_offset* region_limit* scan_in*}]
set_input_delay {*}$core -max 3.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs

# Outputs to the top
# Each output leaves a partition register and is captured by a merge queue register of the top, which may stand in
# the west half of the strip, up to about 2.8 mm from the easternmost partition. Inside part: clock-to-output
# 0.40 ns and 0.60 ns to the pin. We give the outside 5.0 ns, enough for the repeated wire (about 2.2 ns), its
# derate, setup and clock offset, and the partition keeps 8.3167 - 0.25 - 5.0 = 3.07 ns, three times its need.
set outputs [get_ports {stub_data* stub_valid stub_end stub_dropped* ready scan_out*}]
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
