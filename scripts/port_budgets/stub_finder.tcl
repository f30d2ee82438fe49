# The top in the chip, for its own timing model

set block stub_finder

# Name, period, and setup and hold uncertainty (ns)
set clocks {
  clk_core {8.3167 0.25 0.05}
  clk_link {12.475 0.375 0.05}
}

# The model's delay tables carry the derates, so the chip adds none.
proc surroundings {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
  set_load 0.020 [all_outputs]
}

# Each group: ports, direction, clock, and the outside delay at most and at least (ns). The resets are timed under a
# max-delay bound with latency ignored, which the model drops, so they are left out.
set groups {
  cluster_in   {cluster_in*                    input  clk_core 3.3 0.0}
  stub*_ready  {{stub0_ready stub1_ready}      input  clk_link 5.0 0.0}
  stub*_data   {{stub0_data* stub1_data*}      output clk_link 5.6 0.0}
  stub*_valid  {{stub0_valid stub1_valid}      output clk_link 5.6 0.0}
  scan_in_core {{scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                input clk_core 2.0 0.0}
  scan_in_link {{scan_in[8]}                   input  clk_link 2.0 0.0}
  scan_out_core {{scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
                output clk_core 2.0 0.0}
  scan_out_link {{scan_out[8]}                 output clk_link 2.0 0.0}
}
