# Event partition, functional mode

create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] event_partition_ports.sdc]
