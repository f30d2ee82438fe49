# Stub finder top, functional mode

create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_link -period 12.475 [get_ports clk_link]
set_clock_uncertainty -setup 0.375 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] stub_finder_ports.sdc]
