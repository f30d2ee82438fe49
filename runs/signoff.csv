name,figure,value
event_partition,bench_crossing_cycles,3
event_partition,bench_drops,1179
event_partition,bench_latency_cycles,34
event_partition,bench_port_latency_cycles,38
event_partition,cell_area_um2,276275
event_partition,core_area_um2,1.05794e+06
event_partition,die_area_um2,1.19489e+06
event_partition,excepted_endpoints,0
event_partition,exceptions,4
event_partition,hold_slack_ns,0.087749
event_partition,period_ns,8.3167
event_partition,power_mw,7.98356
event_partition,setup_slack_ns,0.968446
event_partition,synth_cells,14722
event_partition,timed_endpoints,11786
event_partition,wire_length_um,903966
stub_finder,bench_crossing_cycles,3
stub_finder,bench_drops,1179
stub_finder,bench_fifo_drops_setting0,769
stub_finder,bench_fifo_drops_setting2,0
stub_finder,bench_filtered_stubs,3701
stub_finder,bench_high_class_drops_setting0,263
stub_finder,bench_high_class_drops_setting2,0
stub_finder,bench_latency_cycles,34
stub_finder,bench_port_latency_cycles,38
stub_finder,cell_area_um2,280562
stub_finder,core_area_um2,2.11679e+06
stub_finder,die_area_um2,7.0677e+06
stub_finder,excepted_endpoints,5030
stub_finder,exceptions,10
stub_finder,hold_slack_ns,0.095155
stub_finder,max_delays_ns,8.3167
stub_finder,period_ns,8.3167
stub_finder,power_mw,50.6682
stub_finder,setup_slack_ns,2.89657
stub_finder,synth_cells,7766
stub_finder,timed_endpoints,16345
stub_finder,wire_length_um,1.45495e+06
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
