run,level,stage,setup_slack_slow_ns,hold_slack_fast_ns,overflow_edges,router_violations,die_area_um2,cell_area_um2,cell_macro_area_um2,commit,note
partition_end_columns_before,event_partition,cts,1.13,0.10,14,,,,,before fe72fa7,slacks after the tree; overflow at global route with Metal3 0.5
partition_end_columns_after,event_partition,cts,0.98,0.10,2,,,,,fe72fa7,slacks after the tree; overflow at global route with Metal3 0.5
partition_end_columns_after_eco,event_partition,eco,not recorded,0.050,0,0,,,654400,fe72fa7,setup met (WNS 0) and its slack not recorded
partition_mouth_density,event_partition,global_route,not measured,not measured,199,,,,,before fe72fa7,placement blockage at the channel mouths; timing not run
partition_port_buffers_before,event_partition,signoff_try,1.073,0.067,0,0,,,,before fe72fa7,
partition_port_buffers_after,event_partition,signoff_try,1.014,0.098,0,0,,,,fe72fa7,
partition_layer_adjustments_before,event_partition,global_route,not recorded,0.029,2,,,,,before fe72fa7,setup met (WNS 0) and its slack not recorded
partition_layer_adjustments_after,event_partition,eco,not recorded,0.097,0,0,,,660271,fe72fa7,setup met (WNS 0) and its slack not recorded
def_via_rules,event_partition,signoff_try,not measured,not measured,0,0,,,,fe72fa7,DEF readability fix; timing not run
top_merge_regions_east_half,stub_finder,global_route,not recorded,-0.099,90,,,,5383582,before fe72fa7,setup met (WNS 0) and its slack not recorded
top_merge_regions_full_band,stub_finder,global_route,not measured,not measured,39,,,,,before fe72fa7,timing not run
top_merge_regions_inclusive_band,stub_finder,global_route,not measured,not measured,75,,,,,before fe72fa7,timing not run
top_merge_regions_none,stub_finder,global_route,not measured,not measured,3,,,,,before fe72fa7,timing not run
top_merge_regions_adjusted,stub_finder,eco,not recorded,0.091,0,0,,,5388854,fe72fa7,setup met (WNS 0) and its slack not recorded
top_slew_margin_before,stub_finder,signoff_try,2.897,0.091,0,0,,,,before fe72fa7,
top_slew_margin_after,stub_finder,signoff_try,2.312,0.092,0,0,,,,fe72fa7,
partition_to_gds,event_partition,signoff_try,1.322,0.118,0,0,1194900,275903,660970,fe72fa7,flow slacks 1.349 and 0.101
top_to_gds,stub_finder,signoff_try,2.312,0.092,0,0,7067700,323546,5404411,fe72fa7,flow slacks 2.142 and 0.092
gds_merge,event_partition,signoff_try,not measured,not measured,0,0,,,,before fe72fa7,GDS merge fix; timing not run
first_synthesis_slots8,event_partition,synthesis,0.337,not measured,,,,,,e0bfd9a,ideal clocks
first_synthesis_slots9,event_partition,synthesis,0.046,not measured,,,,208900,,1bb060f,ideal clocks
first_synthesis_top,stub_finder,synthesis,0.372,not measured,,,,210500,,afd8ab1,ideal clocks
partition_reset_recovery_before,event_partition,place,-2.720,-0.360,,,,,643695,1bb060f,estimates at placement
whole_signoff,event_partition,signoff,1.322,0.118,0,0,1194900,275903,,be99a94,
whole_signoff,stub_finder,signoff,2.312,0.092,0,0,7067700,323546,,5125a3c,
clean_signoff,event_partition,signoff,1.322,0.118,0,0,1194891,275903,,882b84c,clean make signoff with release runs
clean_signoff,stub_finder,signoff,2.953,0.089,0,0,7067698,260747,,882b84c,clean make signoff with release runs
release,event_partition,signoff,1.322,0.118,0,0,1194891,275903,,508005b,release run in a clean make signoff
release,stub_finder,signoff,2.953,0.089,0,0,7067698,260747,,508005b,release run in a clean make signoff
top_merge_queues,stub_finder,signoff,2.953,0.089,0,0,7067698,260747,,943caa2,whole run with --record after the merge queue change; levels failed until the partition's next run
top_extra_drc_rules,stub_finder,signoff_drc,not measured,not measured,,0,7067698,,,943caa2,DRC with the kit's extra rule groups on the GDS that the release run signed (32fa72ba658c)
top_antenna_margin,stub_finder,probe,not measured,not measured,,,7067698,,,508005b,strict antenna deck with limits 40 and 4; worst metal ratio 199.8
liberty_ports_release,stub_finder,liberty_ports,2.891,0.107,,,,,,508005b,release models of the top in a one-cell wrapper with the port budgets; worst port slacks; 8 of 16 port groups over 50 ps from sign-off (scan_out setup +416 ps)
liberty_ports_fixed,stub_finder,liberty_ports,2.952,0.146,,,,,,after e4f93d0,models rewritten on sign-off's SPEF and Liberty with derated delay tables; all 16 port groups within 7 ps of sign-off (2.953 and 0.151 ns)
ir_sources_720_south,event_partition,signoff_ir,not measured,not measured,,,1194891,,,508005b,power and ir with the chip grid's feed points at 720 um; south phase as configured; drop VDD 0.141% VSS 0.128%
ir_sources_720_north,event_partition,signoff_ir,not measured,not measured,,,1194891,,,508005b,power and ir with the chip grid's feed points at 720 um; north phase; drop VDD 0.069% VSS 0.077%
ir_sources_1440_south,event_partition,signoff_ir,not measured,not measured,,,1194891,,,508005b,power and ir with the chip grid's feed points at 1440 um; south phase; drop VDD 0.438% VSS 0.391%
ir_sources_1440_north,event_partition,signoff_ir,not measured,not measured,,,1194891,,,508005b,power and ir with the chip grid's feed points at 1440 um; north phase; drop VDD 0.326% VSS 0.307%
ir_sources_720_south,stub_finder,signoff_ir,not measured,not measured,,,7067698,,,508005b,power and ir with the chip grid's feed points at 720 um; south phase as configured; drop VDD 0.187% VSS 0.197%
ir_sources_720_north,stub_finder,signoff_ir,not measured,not measured,,,7067698,,,508005b,power and ir with the chip grid's feed points at 720 um; north phase; drop VDD 0.165% VSS 0.176%
ir_sources_1440_south,stub_finder,signoff_ir,not measured,not measured,,,7067698,,,508005b,power and ir with the chip grid's feed points at 1440 um; south phase; drop VDD 0.214% VSS 0.219%
ir_sources_1440_north,stub_finder,signoff_ir,not measured,not measured,,,7067698,,,508005b,power and ir with the chip grid's feed points at 1440 um; north phase; drop VDD 0.170% VSS 0.181%
eco1_layout,stub_finder_eco1,eco,0.411,0.090,,0,7067698,,,after 38facb9,ECO stage on the released routed top; touched paths; 363 cells added; no router or antenna violation
eco1_rehearsal,stub_finder_eco1,signoff,0.375,0.089,,0,7067698,266980,,b3c700a,clean make signoff before the bench patch and the reference synthesis in make signoff; bench size equiv record failed on those; 25 checks passed; own checks of both tops passed; release 1.0 GDS rebuilt byte for byte
eco1_whole,stub_finder_eco1,signoff,0.375,0.089,,0,7067698,266980,,44cedd1,whole run with --record; SIGNOFF PASS; cells added 363; nets rerouted 563; equiv and frozen pass
release_1_1,event_partition,signoff,1.322,0.118,0,0,1194891,275903,,32bde64,release run in the clean make signoff of release 1.1; drop 0.141% on the chip grid's feed points
release_1_1,stub_finder,signoff,2.953,0.089,0,0,7067698,260747,,32bde64,release 1.0's top rebuilt byte for byte and run with --release in the same make signoff; drop 0.197%
release_1_1,stub_finder_eco1,signoff,0.375,0.089,,0,7067698,266984,,32bde64,release run of release 1.1's top; 363 cells added; 563 nets rerouted; flat timing setup 0.028 ns
release_1_1_rerun,event_partition,signoff,1.322,0.118,0,0,1194891,275903,,940d00d,clean make signoff on a new 15-core machine (36 min); GDS byte-identical to 32bde64's
release_1_1_rerun,stub_finder,signoff,2.953,0.089,0,0,7067698,260747,,940d00d,same make signoff; release 1.0's top GDS byte-identical
release_1_1_rerun,stub_finder_eco1,signoff,0.375,0.089,,0,7067698,266984,,940d00d,same make signoff; ECO GDS byte-identical; own checks 8 of 8 on both tops
antenna_margin,event_partition,eco,1.349,0.101,0,0,1194891,,660970,23d0e45 working tree,antenna repair to a 15% margin on detailed routes and after the ECO; strict deck worst ratio 168.1 (197.5 before)
antenna_margin,stub_finder,eco,3.093,0.095,0,0,7067698,,5342170,23d0e45 working tree,same change; strict deck worst ratio 168.8 (199.8 before); placement moved with the partition's new views
spare_cells_rows4,event_partition,global_route,not measured,not measured,2,,,,,after 23d0e45,spare clusters of four rows; timing not run
spare_cells,event_partition,signoff,0.968,0.088,0,0,1194891,276275,,after 23d0e45,12 spare clusters of five rows; record failed on setup and power against release 1.0
spare_cells_margin20,stub_finder,signoff,2.729,0.097,0,0,7067698,,,after 23d0e45,29 spare clusters; electrical failed on 3 slew pins
spare_cells_margin25,stub_finder,signoff_try,2.768,0.098,0,,,,,after 23d0e45,electrical and slack only; worst slew 0.742 of 0.75 ns
spare_cells_margin30,stub_finder,signoff_try,2.903,0.102,0,0,7067698,,,after 23d0e45,electrical and slack only; worst slew 0.657 of 0.75 ns; whole run stopped from outside at 506 s
revision_b_nospares,stub_finder,signoff,3.0002,0.0893,0,0,7067698,268490,,after af23180,stub class filter in the RTL with the new partition models and antenna margin before the spares; failed only record
release_2_0_first,event_partition,signoff,0.968,0.088,0,0,1194891,276275,,f792048,clean release run; same figures and GDS as the release; make test-checks failed on two stale expected lines
release_2_0_first,stub_finder,signoff,2.897,0.095,0,0,7067698,280562,,f792048,clean release run; same figures and GDS as the release
release_2_0,event_partition,signoff,0.968,0.088,0,0,1194891,276275,,b756318,release 2.0; GDS 158574b2b84d; strict antenna 169.9
release_2_0,stub_finder,signoff,2.897,0.095,0,0,7067698,280562,,b756318,release 2.0; GDS aa3d8c5c9db4; correlation 320 paths within 5 ps
release_2_0_extra_drc,event_partition,drc_extra,,,,0,1194891,,,before f792048 (GDS 158574b2b84d as released),kit's extra DRC rule groups (862 rules) clean in 339 s
release_2_0_extra_drc,stub_finder,drc_extra,,,,0,7067698,,,before f792048 (GDS aa3d8c5c9db4 as released),kit's extra DRC rule groups (862 rules) clean in 1189 s
clock_tree_1_0,event_partition,signoff_try,1.322,0.118,,,1194891,,,508005b (clean clone; GDS 11fde8e45e77 as released),checks power slack and clocks only; 539 tree buffers (368 buf_8); power 8.693 mW of which clock network 2.748 mW
clock_tree_2_0_nospares,event_partition,signoff_try,1.322,0.118,,,1194891,,,ab9a53d without the spare cell step (not committed),checks power slack and clocks only; placement and tree as release 1.0; power 8.691 mW of which clock network 2.748 mW
clock_tree_2_0,event_partition,signoff_try,0.968,0.088,,,1194891,,,b756318 (GDS 158574b2b84d),checks power slack and clocks only; 434 tree buffers (86 buf_8); power 7.984 mW of which clock network 1.923 mW
eco2_old_bench,stub_finder_eco2,signoff,2.896,0.095,0,0,7067698,280562,,162d7c1,whole run before the bench patch; fails bench coverage mutants gatesim (2.0 bench expects 0 at 0x4E) and record; all else passes
release_2_1_extra_drc,stub_finder_eco2,drc_extra,,,,0,7067698,,,5a0bc3d (GDS bf48c663b37f as released),kit's extra DRC rule groups (862 rules) clean in 1450 s
eco2_record,stub_finder_eco2,signoff,2.896,0.095,0,0,7067698,280562,,7c34c20,whole run with --record after the bench patch; SIGNOFF PASS
release_2_1,event_partition,signoff,0.968,0.088,0,0,1194891,276275,,d569250,release 2.1; GDS 158574b2b84d as in 2.0
release_2_1,stub_finder,signoff,2.897,0.095,0,0,7067698,280562,,d569250,2.0 top rebuilt as the change's base; GDS aa3d8c5c9db4 as in 2.0
release_2_1,stub_finder_eco2,signoff,2.896,0.095,0,0,7067698,280562,,d569250,release 2.1; GDS bf48c663b37f; 23 spares used; 58 nets rerouted; 0 cells changed
eco2_bench,stub_finder_eco2,bench,,,,,,,,7c34c20,lock design bench coverage mutants pass in 5 min 40 s; lines 99.7% branches 98.4%; mutants 28 of 30 and 19 of 20
eco2_bench_faults,stub_finder_eco2,bench,,,,,,,,d569250,make test-eco-bench: 7 planted faults caught and 1 unseen as expected
ci_2_1,all,ci,,,,,,,,d569250,.ci/run from a clean clone with an empty HOME passed in 862 s
pre_record_c,both,signoff,2.728,0.086,,0,7067698,280027,,2ca5786,make signoff --record before the power windows: SIGNOFF PASS both levels and 12 own checks; top GDS a7d8d4a8d73c; clk_link arrival +712 ps slow against the published figure
record_c,both,signoff,2.728,0.086,,0,7067698,280027,,2a02372,whole runs with --record on the same layout and the windowed bench: both PASS; sustained power 10.54 and 67.01 mW
revision_c_baseline,both,signoff,2.728,0.086,,0,7067698,280027,,12538a0,clean make signoff --release in 23 min 6 s: SIGNOFF PASS event_partition (29) and stub_finder (30) and 12 own checks; partition GDS 158574b2b84d top a7d8d4a8d73c
power_windows_c,both,power,,,,,,,,12538a0,make power-windows: sustained 10.537/67.014 half 7.680/55.547 quarter 6.105/39.082 idle 4.056/24.121 mW (partition/block)
tree_scatter_c,both,cts,,,,,,,,12538a0,tree built on 4 moved placements: clock band 2.405-3.653 mW partition 5.017-5.952 mW top; clk_link insertion 1.710-2.478 ns
bench_top_slots_6,stub_finder,bench,,,,,,,,2a02372,make bench-top-slots-6 (RTL only): design and bench pass 16 of 16
ci0_c,all,ci,,,,,,,,2a02372,make ci SIGNOFF_CORES=4 from a clean clone with an empty HOME passed
ci_c,all,ci,,,,,,,,b292c79,.ci/run from a clean clone with an empty HOME passed in 508 s
test_checks_c,both,checks,,,,,,,,4644703,make test-checks failed at test-correlation: planted case fails the check on other paths than its expect line names
release_run_c2,both,signoff,2.728,0.086,,,,,,1cc4712,clean clone beside the lock: make signoff SIGNOFF_FLAGS=--release gave SIGNOFF PASS event_partition (30) and stub_finder (31) with 12 own checks in 28 min 48 s; GDS as at 12538a0
test_checks_c2,both,checks,,,,,,,,1cc4712,make test-checks passed in the same clone: 15 targets each failed on its planted case (9 min 58 s)
liberty_ports_c2,stub_finder,handoff,,,,,,,,1cc4712,make handoff then check-liberty-ports passed (16 groups within 4 ps; each port within 10 ps of its own worst path) and test-liberty-ports named its three cases
extra_drc_c2,both,drc,,,,,,,,1cc4712,make extra-drc: 862 extra rules clean on both final GDS files (partition 393 s; top 1487 s)
ci_c2,all,ci,,,,,,,,7d60fed,.ci/run from a clean clone with an empty HOME passed in 470 s
int1_c3,both,signoff,,,,,,,,a427650,trial with trunk and gated spares on the baseline RTL: check-spares refused 64 buffered spare clocks (check fixed in 34ab165) and flat shift recovery was -0.228 ns before the reset trees
int3_c3,both,signoff,1.570,0.089,,,,1188700,,dd28179,first integration with the RTL levers: partition die-area goal failed (1.1887e6 um2; core height fixed in 714c800)
int4_c3,both,signoff,2.746,0.092,,,,1194891,,25c41ea,SIGNOFF PASS both levels; clk_link 212 ps late at 320 um leaves before the 600 um fix; check-spares then found a partition register 309.2 um from its cluster
candidate_c3,both,signoff,1.422,0.068,,,,1194891,272926,f28193d,release 3.0 candidate: make signoff --record SIGNOFF PASS both levels with 13 own checks; power 7.70/56.04 mW sustained and 1.88/15.10 mW idle; arrivals within 28 ps
power_pairs_c3,both,power,,,,,,,,f28193d,make power-windows and tree-scatter on the candidate: check-power-targets 8 of 8 met at the band edge
release_3_0,both,signoff,1.422,0.068,,,,1194891,272926,4c44990,release 3.0: clean clone make signoff --release SIGNOFF PASS both levels with 13 own checks in 31 min 18 s; GDS c2c16acdf37f and 767232ab2fe2; test-checks handoff check-liberty-ports passed
release_3_0_power,both,power,,,,,,,,4c44990,make power-windows and tree-scatter on the release layouts: check-power-targets 8 of 8 met at the band edge (7.70/56.04 mW sustained; 1.88/15.10 mW idle)
baseline_c_rebuilt,both,power,,,,,,,,1cc4712,clean clone of the baseline: make signoff (SIGNOFF PASS both levels; own checks stopped unneeded) and make power-windows gave the recorded eight totals and GDS 158574b2b84d and a7d8d4a8d73c for the before-and-after table
working_build_c3,both,signoff,1.422,0.068,,,,1194891,272926,0327e0f,working-checkout make signoff before the release: SIGNOFF PASS both levels and 13 own checks; GDS bytes equal to the release run's; test-check cases then set on this layout
antenna_case_trials_c3,stub_finder,antenna,,,,,,,,0327e0f,strict antenna on the top with one partition's output diodes removed: u_partition0 passes (164.7 at its outputs) and u_partition1 fails at 227.4 and u_partition3 at 424.0 (chosen for tests/cases/antenna_partition_outputs.txt)
ci_c3,all,ci,,,,,,,,1155c17,.ci/run from a clean clone with an empty HOME passed in 543 s (c6c9a5f in 645 s)
core_reset_first_layout,stub_finder,signoff,2.932,0.100,,,7067698,282610,,1d6cf32,top laid out with the catch flip-flop at release 3.0's trunk settings: sign-off failed record only (figures moved); check-clock-arrival then failed with clk_core -44 ps and clk_link -53 ps at the slow corner
core_reset_trunk_trial,stub_finder,clocks,,,,,,,,704aa40,core aim with sign-off's offset and buf_8 among the trunk's delay cells; signoff --only clocks read clk_core -4/+18/+10 ps and clk_link +37/+15/-5 ps
working_build_301,both,signoff,2.891,0.098,,,7067698,282916,,704aa40,working-checkout sign-off of both levels (top with --record) and 13 own checks passed; test-checks then failed the antenna correlation and spare cases that name places of 3.0's top (set again in 9c4d1f8)
ci_301,all,ci,,,,,,,,79ed0b3,.ci/run from a clean clone with an empty HOME passed in 509 s
release_3_0_1,both,signoff,2.891,0.098,,,7067698,282916,,b371aad,clean clone beside the lock: make signoff --release in 1367 s gave SIGNOFF PASS both levels and 13 own checks; handoff; check-liberty-ports; test-checks in 445 s; extra-drc in 2019 s (partition 399 s; top 1617 s); GDS c2c16acdf37f and 46c83250fdf5
release_3_0_1_power,both,power,,,,,,,,b371aad,paired power runs of the four windows and scatter stages on the release layouts: block 55.49/14.67/44.21/28.13 mW (sustained/idle/half/quarter); 8 of 8 targets met with the band edges (+0.473 partition; +2.259 block)
ci_301_release,all,ci,,,,,,,,5bfe59a,.ci/run from a clean clone with an empty HOME passed in 683 s
core_reset_bench_before,stub_finder,bench,,,,,,,,360c533,sign-off bench with the new core_reset cases on the unmended RTL: the core_reset run failed (old reply 802a0502 at port 0 62 ns after the first short pulse; about 195 stale words a port); the pulse over one link edge passed
core_reset_bench_after,both,bench,,,,,,,,1d6cf32,the same cases with the catch flip-flop: passed at seeds 1 to 12 in the four-state simulator and in the sign-off bench of both levels
reply_queue_probe,stub_finder,bench,,,,,,,,1d6cf32,scratch probe test kept out of the bench: old reply pointers 8 to 11 and 12 pulse timings at two locked link phases; all 48 first replies passed with count_overrun 0 (10.4 ns to spare at worst); at a 5.5 ns core period one reply was refused and counted
