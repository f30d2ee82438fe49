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

# Reset in test mode
# Test mode takes rst_core_n from the top's pin along the top's reset trunk and through this partition's bypass to
# every register, and the top bounds that whole path to one core period with no clock latency. The pin is given the
# trunk's latest arrival, 1.62 ns at the slow corner, and the 1.5 ns that the whole path keeps in hand, rounded up.
# Like the top's reset pins, it counts from the clock's edge.
set_input_delay -clock clk_core 3.2 [get_ports rst_core_n]
# The top's bound on the test-mode reset, from its pin to every clear pin
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports rst_core_n]
# The tester holds the reset steady while it shifts, and the top's reset pins have no hold relation either
set_false_path -hold -from [get_ports rst_core_n]
