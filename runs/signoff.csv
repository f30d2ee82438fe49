name,figure,value
event_partition,bench_crossing_cycles,3
event_partition,bench_drops,1315
event_partition,bench_latency_cycles,34
event_partition,bench_port_latency_cycles,38
event_partition,bench_power_half_from_ns,14546.8
event_partition,bench_power_half_middle_ns,17740.1
event_partition,bench_power_half_to_ns,20933.5
event_partition,bench_power_idle_from_ns,4966.73
event_partition,bench_power_idle_middle_ns,6164.23
event_partition,bench_power_idle_to_ns,7361.74
event_partition,bench_power_quarter_from_ns,7760.91
event_partition,bench_power_quarter_middle_ns,10954.3
event_partition,bench_power_quarter_to_ns,14147.6
event_partition,bench_power_sustained_from_ns,36002
event_partition,bench_power_sustained_middle_ns,42189.1
event_partition,bench_power_sustained_to_ns,48376.3
event_partition,cell_area_um2,272926
event_partition,core_area_um2,1.05794e+06
event_partition,die_area_um2,1.19489e+06
event_partition,excepted_endpoints,3784
event_partition,exceptions,6
event_partition,hold_slack_ns,0.075771
event_partition,max_delays_ns,8.3167
event_partition,period_ns,8.3167
event_partition,power_mw,7.69514
event_partition,setup_slack_ns,1.4222
event_partition,synth_cells,14405
event_partition,timed_endpoints,11892
event_partition,wire_length_um,915024
stub_finder,bench_crossing_cycles,3
stub_finder,bench_drops,1315
stub_finder,bench_fifo_drops_setting0,769
stub_finder,bench_fifo_drops_setting2,0
stub_finder,bench_filtered_stubs,3701
stub_finder,bench_high_class_drops_setting0,263
stub_finder,bench_high_class_drops_setting2,0
stub_finder,bench_latency_cycles,34
stub_finder,bench_port_latency_cycles,38
stub_finder,bench_power_half_from_ns,14546.8
stub_finder,bench_power_half_middle_ns,17740.1
stub_finder,bench_power_half_to_ns,20933.5
stub_finder,bench_power_idle_from_ns,4966.73
stub_finder,bench_power_idle_middle_ns,6164.23
stub_finder,bench_power_idle_to_ns,7361.74
stub_finder,bench_power_quarter_from_ns,7760.91
stub_finder,bench_power_quarter_middle_ns,10954.3
stub_finder,bench_power_quarter_to_ns,14147.6
stub_finder,bench_power_sustained_from_ns,36002
stub_finder,bench_power_sustained_middle_ns,42189.1
stub_finder,bench_power_sustained_to_ns,48376.3
stub_finder,cell_area_um2,282916
stub_finder,core_area_um2,2.11679e+06
stub_finder,die_area_um2,7.0677e+06
stub_finder,excepted_endpoints,5062
stub_finder,exceptions,10
stub_finder,hold_slack_ns,0.098329
stub_finder,max_delays_ns,8.3167
stub_finder,period_ns,8.3167
stub_finder,power_mw,55.4939
stub_finder,setup_slack_ns,2.89076
stub_finder,synth_cells,7847
stub_finder,timed_endpoints,16461
stub_finder,wire_length_um,1.46193e+06
stub_finder_eco2,bench_crossing_cycles,3
stub_finder_eco2,bench_drops,1179
stub_finder_eco2,bench_fifo_drops_setting0,769
stub_finder_eco2,bench_fifo_drops_setting2,0
stub_finder_eco2,bench_filtered_stubs,3701
stub_finder_eco2,bench_high_class_drops_setting0,263
stub_finder_eco2,bench_high_class_drops_setting2,0
stub_finder_eco2,bench_latency_cycles,34
stub_finder_eco2,bench_port_latency_cycles,38
stub_finder_eco2,cell_area_um2,280562
stub_finder_eco2,core_area_um2,2.11679e+06
stub_finder_eco2,die_area_um2,7.0677e+06
stub_finder_eco2,excepted_endpoints,5030
stub_finder_eco2,exceptions,10
stub_finder_eco2,hold_slack_ns,0.095155
stub_finder_eco2,max_delays_ns,8.3167
stub_finder_eco2,period_ns,8.3167
stub_finder_eco2,power_mw,50.6692
stub_finder_eco2,setup_slack_ns,2.89611
stub_finder_eco2,synth_cells,7831
stub_finder_eco2,timed_endpoints,16345
stub_finder_eco2,wire_length_um,1.45951e+06
