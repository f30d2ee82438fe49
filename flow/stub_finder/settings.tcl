# Stub finder top layout settings

set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set hard_blocks {event_partition}
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Floorplan
# The partitions stand in one row under the north edge, in the order that puts
# the two partitions of stub port 1 over FIFO 1 and those of port 0 next to them,
# which keeps the stub buses to the merges short. The die is 1.6 times as wide
# as it is high, and the strip below the row takes the rest of the height.
set aspect_ratio 1.6
set die_margin_x 4.80
set die_margin_y 3.78
set partition_order {u_partition1 u_partition3 u_partition0 u_partition2}
set partition_channel 20.16
set partition_halo 10.08
set macro_halo 4.0

# The FIFOs stand near the south edge with their pins facing north, towards the
# merges. The band below them carries the stub port wires to their pins.
set fifo_order {u_fifo1 u_fifo0}
set fifo_west_space 40.32
set fifo_gap 40.32
set fifo_south_space 40.32

# Pins, west to east on the south edge, in the readout core's order
set pin_layer Metal4
set pin_pitch 19.20
set pin_group_gap 38.40
set pin_plan {
  {stub1_data[*] stub1_valid stub1_ready}
  {clk_link rst_link_n}
  {stub0_data[*] stub0_valid stub0_ready}
  {clk_core rst_core_n}
  {cluster_in[*]}
  {scan_en test_mode scan_in[*] scan_out[*]}
}

# Power grid
# TopMetal1 straps at the partitions' pitch and offset, so that they run on
# into the partitions' own straps at the row's south edge.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
set macro_strap_width 2.00
set macro_strap_pitch 20.00
set macro_strap_offset 5.00

# Placement
# The layers keep back as much as in the partition, and TopMetal1 nothing,
# since its few signal tracks in the strip run between the supply straps. With
# Metal3 at 0.4 to 0.5 and TopMetal1 at 0.15, a few gcell edges below the
# partitions' pins overflowed by a track at global route.
set signal_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set place_density 0.45

# Spare cells
# Clusters for metal-only changes, laid out after the first placement on one
# lattice for each clock domain, sized so that a whole cluster of the domain
# lies within spare_reach (Manhattan) of each of its registers. The core
# clusters move towards the logic of their lattice cell and the link clusters
# towards their own registers (stub ports, FIFO read sides, reply queue). The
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
set spare_rows 4
set spare_reach 300.0
set spare_margin 20.0

# Scan: chain index, clock domain, partition chain it passes first
set scan_chains {
  {0 clk_core {u_partition0 0}}
  {1 clk_core {u_partition0 1}}
  {2 clk_core {u_partition1 0}}
  {3 clk_core {u_partition1 1}}
  {4 clk_core {u_partition2 0}}
  {5 clk_core {u_partition2 1}}
  {6 clk_core {u_partition3 0}}
  {7 clk_core {u_partition3 1}}
  {8 clk_link {}}
}
set scan_band_height 20.0

# Flops of a synchronizer, with the path of its sync_cell
set sync_pattern {^(.*\mu_\w*sync[./])stage}

# Resets
# Each reset pin, and the test-mode bypass mux of each of its synchronizers, gets
# a buffer tree built at placement (flow/reset_tree.tcl) that no later repair
# changes. The partitions' pins hang on a trunk of their own. A buf_8 takes
# 600 um of wire to the next buffer in about 0.2 ns at the slow corner. With
# 800 um hops the layout tool's crosstalk check flagged reset nets that it could
# not mend. Register groups stay within half a hop, and the Liberty limits every
# output to a fanout of 8.
set reset_ports {rst_core_n rst_link_n}
set reset_buffer sg13g2_buf_8
set reset_leaf_buffer sg13g2_buf_4
set reset_fanout 8
set reset_repeat_distance 600.0
set reset_group_reach 300.0

# Clock tree
# As in the partition: buf_2 to buf_8 in clusters of 8. The partitions' clock
# pins are sinks whose insertion delay the tree takes from their timing views.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_buffer_distance 160.0
set clock_layers Metal3-TopMetal1
set clock_max_skew 0.15

# Trunks built by script from the clock ports (flow/clock_trunk.tcl), with the
# tree builder's leaves below the taps of the register groups
set clock_trunk 1
set trunk_buffer sg13g2_buf_8
set trunk_spacing 400.0
# With the revision C netlist the tree builder made the link tree below its
# one tap 10 levels deep at 320 um (1.50 ns at the slow corner in the
# estimate); at 600 um it came to 1.17 ns.
set leaf_buffer_distance 600.0
set trunk_root_clearance 5.0
set partition_pin_clearance 15.0
set clock_group_size {clk_core 150 clk_link 400}
# buf_8 (104 ps at the slow corner) is the finest step; buf_2 takes 115 ps
set trunk_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8}
set trunk_delay_counts {8 2 2 3 2}
set trunk_rounds 3
set trunk_steps 3

# Mean clock arrival at the registers that the integration notes publish,
# on the placement estimate's scale. Sign-off's extraction read the link tree
# 94 ps (slow) and 88 ps (fast) earlier than the estimate, and the core tree
# about 10 and 36 ps earlier, so each aim carries that much more. Aimed at
# the published figures, the core tree came out 44 ps early at the slow corner.
set clock_arrival_aim {
  clk_core {slow 3.947 typ 2.443 fast 1.678}
  clk_link {slow 1.285 typ 0.829 fast 0.594}
}

# Hold
set hold_margin 0.10

# Power recovery
# Left out at the top. On a trial build it took the setup slack from 2.35 to
# 1.49 ns at placement for 0.013 mW of the 2.94 mW combinational group, too
# little to pay for the room that a metal-only change needs.
set power_recovery_paths 0
set power_recovery_margin 0.55

# Routing
# Antenna repair keeps 15% below the rules' ratios, as in the partition
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# ECO
# Hold is fixed again on extracted wires where it falls under this margin.
set eco_hold_margin 0.05

# Design rules
# Slew and load are repaired to 30% below their limits, from the tree on.
# Our extraction reads wires lighter than sign-off does at the slow corner,
# where long top nets came out 9% over a slew limit that we had met by 4%.
# With the spare cells a hold buffer's tap net met the limit by 9% here and
# missed it by 1.4% in sign-off, and a margin of 25 left 1% in sign-off.
set limit_margin 30

# Finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
