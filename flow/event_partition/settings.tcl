# Event partition layout settings

set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Floorplan
set core_utilization 0.53
# Core height of the outline frozen with the RTL (823.20 x 1,451.52 um die).
# Revision C's netlist fills it to 52.7%.
set core_height_frozen 1443.96
set die_margin_x 4.80
set die_margin_y 3.78
set macro_halo 4.0

# North-south wires pass the macro rows only beside their two ends, on Metal2
# and Metal4, because the macros block Metal1 to Metal4 and Metal5 runs
# east-west. The row next to the logic carries both update pipelines: per
# parity 32 increment bits, two 8-bit addresses, 32 drain bits and about 5
# controls, so about 170 signals, and with clock, reset and scan about 185.
# The global router keeps 35% of Metal2 and 85% of Metal4 (adjustments below),
# so an end w um wide offers w / 0.48 * 1.2 = 2.5 w tracks, and both ends 5 w.
# At 70% use that asks for w >= 185 / (0.7 * 5) = 53 um. We take 55.2 um
# (115 tracks a layer, 276 usable in all, 67% used) and leave the ends free
# of rows, so no supply vias take tracks there.
set macro_end_width 55.20

# The face-to-face channel holds one parity's pipeline, its read registers and
# the hold buffers of about 100 macro inputs: about 25,000 um2, which fills the
# 15 rows left inside the halos to about 65%.
set bank_channel_height 68.0
set bank_pair_gap 4.0

# Partition pins, west to east on the south edge: stub outputs towards the
# merges, configuration, the clock, then the cluster bus under the distributor
# tap, ready and the test pins.
set pin_layer Metal4
set pin_pitch 2.40
set pin_group_gap 19.20
set pin_plan {
  {stub_data[*] stub_valid stub_end stub_dropped[*]}
  {vote_threshold[*] region_offset[*] region_limit[*]}
  {clk_core rst_core_n}
  {cluster_tag[*] cluster_valid cluster_start cluster_select cluster_data[*]}
  {ready}
  {scan_en test_mode scan_in[*] scan_out[*]}
}

# Power grid
set rail_width 0.44
# The straps repeat 12 times in the partition's pitch at the top (its width and
# the 20.16 um channel), so that the top's straps meet those of every copy.
set strap_layer TopMetal1
set strap_width 2.20
set top_channel 20.16
set straps_per_top_pitch 12
set macro_strap_width 2.00
set macro_strap_pitch 20.00
set macro_strap_offset 5.00

# Placement
# Metal2 keeps back 0.5 and Metal3 0.25, less than on other designs. Every
# channel net drops onto the macros' Metal2 pins along their long edges, and
# the east part of the odd channel runs at about 95% of its Metal3 tracks.
# With 0.65 and 0.5 a few gcells there overflowed by a track at global route,
# and with 0.5 and 0.4 they did so again after a change of the netlist.
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set place_density 0.62

# Spare cells
# Clusters for metal-only changes, laid out after the first placement on a
# lattice sized so that a whole cluster lies within spare_reach (Manhattan) of
# every register, then moved towards the logic of their lattice cell. The
# margin is kept back for the registers' moves in the placements that follow.
# The Liberty limits every output to a fanout of 8, ties included.
set spare_mix {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
  sg13g2_antennanp 2 sg13g2_sdfrbp_1 2 sg13g2_slgcp_1 1
}
# The flip-flops take their clock through the cluster's clock gate, which the
# first of them holds closed and scan_en opens for shift. A metal change opens
# it from the output of an inverter of the cluster, whose input is tied low.
set spare_gate sg13g2_slgcp_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# Blocks of five rows: with three, four or six, the lower bank channel's two
# clusters left gcell edges a track over capacity at global route.
set spare_rows 5
set spare_reach 300.0
# Revision C's first layout left a bank pipeline register 29 um past the
# 280 um that a margin of 20 um keeps (309.2 um from the nearest cluster).
set spare_margin 40.0
set spare_domains {}

# Scan: chain index, clock domain, partition chain it passes first
set scan_chains {
  {0 clk_core {}}
  {1 clk_core {}}
}
set scan_band_height 20.0
# Flops of a synchronizer, with the path of its sync_cell
set sync_pattern {^(.*\mu_\w*sync[./])stage}

# Clock tree
# The library limits every pin to a fanout of 8, clock buffers too, and drive-16
# cells are barred, so the tree is built of buf_2 to buf_8 in clusters of 8.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_buffer_distance 160.0
set clock_layers Metal3-Metal5
# Sign-off lets port registers stand 0.5 ns from the mean arrival. At 0.15 ns
# the builder kept back more for routing than the limit itself and balanced
# each moved placement in its own way, so the limit is 0.30 ns.
set clock_max_skew 0.30
# Leaves aim at 154 ps at the slow corner instead of 92.5 ps, so that one
# buf_2 drives a full cluster of 8 with about 100 um of wire. Register clock
# pins then stay near 100 ps at typical, against sign-off's 150 ps.
set clock_tree_options {-load_ratio 1.0}

# Hold
# The SRAM inputs need 0.85 to 1.4 ns of hold at the slow corner and the
# extraction at sign-off reads about a tenth lower than ours, so hold is
# repaired to 0.1 ns at both corners.
set hold_margin 0.10

# Power recovery
# Setup slack above the margin goes to smaller cells after timing repair. The
# margin keeps the 0.42 ns (5% of the period) that sign-off must still read at
# the slow corner for metal-only changes, plus what routing takes.
set power_recovery_paths 100
set power_recovery_margin 0.55

# Routing
# Antenna repair keeps 15% below the rules' ratios, so that the strict deck's
# worst ratio stays under 90% of its limit with room for the ECO's wires.
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# ECO
# Hold is fixed again on extracted wires where it falls under this margin.
set eco_hold_margin 0.05

# Design rules
# Slew and load are repaired to a fifth below their limits, from the tree on.
# Our extraction reads wires lighter than sign-off does at the slow corner,
# where long top nets came out 9% over a slew limit that we had met by 4%.
set limit_margin 20

# Finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
