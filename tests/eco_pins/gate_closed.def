# The second spare flip-flop put between data_1 and gate_c, with its gate left closed
VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 9 ;
- data_1 ( gate_a Y ) ( gate_b A ) ( spare_core_01_sdfrbp_1_1 D ) ;
- data_2 ( gate_b Y ) ( PIN out ) ;
- spare_core_01_tie_net ( spare_core_01_tielo_0 L_LO ) ( spare_core_01_sdfrbp_1_0 D ) ( spare_core_01_inv_1_0 A ) ;
- data_3 ( gate_c Y ) ;
- clk ( PIN clk ) ( spare_core_01_slgcp_1_0 CLK ) ;
- spare_core_01_gclk ( spare_core_01_slgcp_1_0 GCLK ) ( spare_core_01_sdfrbp_1_0 CLK ) ( spare_core_01_sdfrbp_1_1 CLK ) ;
- spare_core_01_enable ( spare_core_01_sdfrbp_1_0 Q ) ( spare_core_01_slgcp_1_0 GATE ) ( spare_core_01_sdfrbp_1_1 SCD ) ;
- scan_1 ( spare_core_01_sdfrbp_1_1 Q ) ( PIN scan_out ) ( gate_c A ) ;
END NETS
END DESIGN
