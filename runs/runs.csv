run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
partition_end_columns_before,event_partition,eco,0.000,0.000,0.102,14,0,658720,before fe72fa7
partition_end_columns_after,event_partition,eco,0.000,0.000,0.050,0,0,654400,fe72fa7
partition_mouth_density,event_partition,global_route,,,,199,,,before fe72fa7
partition_port_buffers_before,event_partition,signoff_try,0.000,0.000,0.067,0,0,,before fe72fa7
partition_port_buffers_after,event_partition,signoff_try,0.000,0.000,0.098,0,0,,fe72fa7
partition_layer_adjustments_before,event_partition,global_route,0.000,0.000,0.029,2,,,before fe72fa7
partition_layer_adjustments_after,event_partition,eco,0.000,0.000,0.097,0,0,660271,fe72fa7
def_via_rules,event_partition,signoff_try,,,,0,0,,fe72fa7
top_merge_regions_east_half,stub_finder,global_route,0.000,0.000,-0.099,90,,5383582,before fe72fa7
top_merge_regions_full_band,stub_finder,global_route,,,,39,,,before fe72fa7
top_merge_regions_inclusive_band,stub_finder,global_route,,,,75,,,before fe72fa7
top_merge_regions_none,stub_finder,global_route,,,,3,,,before fe72fa7
top_merge_regions_adjusted,stub_finder,eco,0.000,0.000,0.091,0,0,5388854,fe72fa7
top_slew_margin_before,stub_finder,signoff_try,0.000,0.000,0.091,0,0,,before fe72fa7
top_slew_margin_after,stub_finder,signoff_try,0.000,0.000,0.092,0,0,,fe72fa7
partition_to_gds,event_partition,signoff_try,0.000,0.000,0.118,0,0,660970,fe72fa7
top_to_gds,stub_finder,signoff_try,0.000,0.000,0.092,0,0,5404411,fe72fa7
gds_merge,event_partition,signoff_try,,,,0,0,,before fe72fa7
first_synthesis_slots8,event_partition,synthesis,0.337,0.000,,,,,e0bfd9a
first_synthesis_slots9,event_partition,synthesis,0.046,0.000,,,,208900,1bb060f
first_synthesis_top,stub_finder,synthesis,0.372,0.000,,,,210500,afd8ab1
partition_reset_recovery_before,event_partition,place,-2.720,-2.720,-0.360,,,643695,1bb060f
whole_signoff,event_partition,signoff,0.000,0.000,0.118,0,0,275903,be99a94
whole_signoff,stub_finder,signoff,0.000,0.000,0.092,0,0,323546,5125a3c
