# The partition in the top, for its own timing model

set block event_partition

# Name, period, and setup and hold uncertainty (ns)
set clocks {
  clk_core {8.3167 0.25 0.05}
}

# The top's constraints derate every instance, the partitions included, and the model's delay tables are nominal,
# so the derates are applied here exactly once. The checks in the model are derated as written.
proc surroundings {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
  set_load 0.020 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Each group: ports, direction, clock, and the outside delay at most and at least (ns), as in the partition's
# constraints. The reset is timed like the data.
set groups {
  cluster_in    {{cluster_data* cluster_tag* cluster_select cluster_start cluster_valid}
                 input clk_core 3.0 0.0}
  configuration {{vote_threshold* region_offset* region_limit*} input clk_core 3.0 0.0}
  rst_core_n    {rst_core_n                                     input clk_core 3.0 0.0}
  scan_in       {scan_in*                                       input clk_core 3.0 0.0}
  stub_out      {{stub_data* stub_valid stub_end stub_dropped*} output clk_core 5.0 0.0}
  ready         {ready                                          output clk_core 5.0 0.0}
  scan_out      {scan_out*                                      output clk_core 5.0 0.0}
}
