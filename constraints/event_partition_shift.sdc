# Event partition, scan shift mode

# The tester's 25 MHz scan clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode while it shifts
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] event_partition_ports.sdc]
