name,figure,value
event_partition,bench_crossing_cycles,3
event_partition,bench_drops,1179
event_partition,bench_latency_cycles,34
event_partition,bench_port_latency_cycles,38
event_partition,cell_area_um2,275903
event_partition,core_area_um2,1.05794e+06
event_partition,die_area_um2,1.19489e+06
event_partition,excepted_endpoints,0
event_partition,exceptions,4
event_partition,hold_slack_ns,0.117997
event_partition,period_ns,8.3167
event_partition,power_mw,8.69279
event_partition,setup_slack_ns,1.32197
event_partition,synth_cells,14722
event_partition,timed_endpoints,11690
event_partition,wire_length_um,912875
stub_finder,bench_crossing_cycles,3
stub_finder,bench_drops,1179
stub_finder,bench_latency_cycles,34
stub_finder,bench_port_latency_cycles,38
stub_finder,cell_area_um2,260747
stub_finder,core_area_um2,2.11679e+06
stub_finder,die_area_um2,7.0677e+06
stub_finder,excepted_endpoints,4814
stub_finder,exceptions,10
stub_finder,hold_slack_ns,0.088585
stub_finder,max_delays_ns,8.3167
stub_finder,period_ns,8.3167
stub_finder,power_mw,51.729
stub_finder,setup_slack_ns,2.9532
stub_finder,synth_cells,7512
stub_finder,timed_endpoints,15813
stub_finder,wire_length_um,1.40914e+06
stub_finder_eco1,bench_crossing_cycles,3
stub_finder_eco1,bench_drops,1179
stub_finder_eco1,bench_fifo_drops_setting0,769
stub_finder_eco1,bench_fifo_drops_setting2,0
stub_finder_eco1,bench_filtered_stubs,3701
stub_finder_eco1,bench_high_class_drops_setting0,263
stub_finder_eco1,bench_high_class_drops_setting2,0
stub_finder_eco1,bench_latency_cycles,34
stub_finder_eco1,bench_port_latency_cycles,38
stub_finder_eco1,cell_area_um2,266984
stub_finder_eco1,core_area_um2,2.11679e+06
stub_finder_eco1,die_area_um2,7.0677e+06
stub_finder_eco1,excepted_endpoints,4914
stub_finder_eco1,exceptions,10
stub_finder_eco1,hold_slack_ns,0.088585
stub_finder_eco1,max_delays_ns,8.3167
stub_finder_eco1,period_ns,8.3167
stub_finder_eco1,power_mw,52.0839
stub_finder_eco1,setup_slack_ns,0.375401
stub_finder_eco1,synth_cells,7766
stub_finder_eco1,timed_endpoints,16113
stub_finder_eco1,wire_length_um,1.45417e+06
