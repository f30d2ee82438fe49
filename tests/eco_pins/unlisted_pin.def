# As listed.def, with gate_b/A also left open, which the table does not list
VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 5 ;
- data_1 ( gate_a Y ) ( spare_core_01_inv_1_0 A ) ;
- data_2 ( gate_b Y ) ( PIN out ) ;
- spare_core_01_tie_net ( spare_core_01_tielo_0 L_LO ) ;
- eco_new ( spare_core_01_inv_1_0 Y ) ( gate_c A ) ;
- data_3 ( gate_c Y ) ;
END NETS
END DESIGN
