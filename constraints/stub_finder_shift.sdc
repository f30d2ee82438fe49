# Stub finder top, scan shift mode

# Both clock pins carry the tester's 25 MHz scan clock. The two clocks keep their names so that the port budgets
# and crossings below read the same in both modes.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.25 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [get_clocks clk_link]

# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode, which bypasses the reset synchronizers so that it controls the resets directly
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] stub_finder_ports.sdc]
