# The routed top's signal pins with two planted faults: cluster_in[5] and cluster_in[6] have changed places, and
# scan_en stands on the north edge
# expect: FAIL pin scan_en is on the north edge, not the south edge
# expect: FAIL pin cluster_in[5] at x = 2651.04 um is out of order, cluster_in[6] should stand there (west to east)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stub_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3362880 2101680 ) ;
PINS 156 ;
    - stub1_data[31] + NET stub1_data[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 97440 360 ) N ;
    - stub1_data[30] + NET stub1_data[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 116640 360 ) N ;
    - stub1_data[29] + NET stub1_data[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 135840 360 ) N ;
    - stub1_data[28] + NET stub1_data[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 155040 360 ) N ;
    - stub1_data[27] + NET stub1_data[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 174240 360 ) N ;
    - stub1_data[26] + NET stub1_data[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 193440 360 ) N ;
    - stub1_data[25] + NET stub1_data[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 212640 360 ) N ;
    - stub1_data[24] + NET stub1_data[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 231840 360 ) N ;
    - stub1_data[23] + NET stub1_data[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 251040 360 ) N ;
    - stub1_data[22] + NET stub1_data[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 270240 360 ) N ;
    - stub1_data[21] + NET stub1_data[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 289440 360 ) N ;
    - stub1_data[20] + NET stub1_data[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 308640 360 ) N ;
    - stub1_data[19] + NET stub1_data[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 327840 360 ) N ;
    - stub1_data[18] + NET stub1_data[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 347040 360 ) N ;
    - stub1_data[17] + NET stub1_data[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 366240 360 ) N ;
    - stub1_data[16] + NET stub1_data[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 385440 360 ) N ;
    - stub1_data[15] + NET stub1_data[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 404640 360 ) N ;
    - stub1_data[14] + NET stub1_data[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 423840 360 ) N ;
    - stub1_data[13] + NET stub1_data[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 443040 360 ) N ;
    - stub1_data[12] + NET stub1_data[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 462240 360 ) N ;
    - stub1_data[11] + NET stub1_data[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 481440 360 ) N ;
    - stub1_data[10] + NET stub1_data[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 500640 360 ) N ;
    - stub1_data[9] + NET stub1_data[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 519840 360 ) N ;
    - stub1_data[8] + NET stub1_data[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 539040 360 ) N ;
    - stub1_data[7] + NET stub1_data[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 558240 360 ) N ;
    - stub1_data[6] + NET stub1_data[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 577440 360 ) N ;
    - stub1_data[5] + NET stub1_data[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 596640 360 ) N ;
    - stub1_data[4] + NET stub1_data[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 615840 360 ) N ;
    - stub1_data[3] + NET stub1_data[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 635040 360 ) N ;
    - stub1_data[2] + NET stub1_data[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 654240 360 ) N ;
    - stub1_data[1] + NET stub1_data[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 673440 360 ) N ;
    - stub1_data[0] + NET stub1_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 692640 360 ) N ;
    - stub1_valid + NET stub1_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 711840 360 ) N ;
    - stub1_ready + NET stub1_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 731040 360 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 769440 360 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 788640 360 ) N ;
    - stub0_data[31] + NET stub0_data[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 827040 360 ) N ;
    - stub0_data[30] + NET stub0_data[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 846240 360 ) N ;
    - stub0_data[29] + NET stub0_data[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 865440 360 ) N ;
    - stub0_data[28] + NET stub0_data[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 884640 360 ) N ;
    - stub0_data[27] + NET stub0_data[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 903840 360 ) N ;
    - stub0_data[26] + NET stub0_data[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 923040 360 ) N ;
    - stub0_data[25] + NET stub0_data[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 942240 360 ) N ;
    - stub0_data[24] + NET stub0_data[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 961440 360 ) N ;
    - stub0_data[23] + NET stub0_data[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 980640 360 ) N ;
    - stub0_data[22] + NET stub0_data[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 999840 360 ) N ;
    - stub0_data[21] + NET stub0_data[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1019040 360 ) N ;
    - stub0_data[20] + NET stub0_data[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1038240 360 ) N ;
    - stub0_data[19] + NET stub0_data[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1057440 360 ) N ;
    - stub0_data[18] + NET stub0_data[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1076640 360 ) N ;
    - stub0_data[17] + NET stub0_data[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1095840 360 ) N ;
    - stub0_data[16] + NET stub0_data[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1115040 360 ) N ;
    - stub0_data[15] + NET stub0_data[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1134240 360 ) N ;
    - stub0_data[14] + NET stub0_data[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1153440 360 ) N ;
    - stub0_data[13] + NET stub0_data[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1172640 360 ) N ;
    - stub0_data[12] + NET stub0_data[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1191840 360 ) N ;
    - stub0_data[11] + NET stub0_data[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1211040 360 ) N ;
    - stub0_data[10] + NET stub0_data[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1230240 360 ) N ;
    - stub0_data[9] + NET stub0_data[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1249440 360 ) N ;
    - stub0_data[8] + NET stub0_data[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1268640 360 ) N ;
    - stub0_data[7] + NET stub0_data[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1287840 360 ) N ;
    - stub0_data[6] + NET stub0_data[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1307040 360 ) N ;
    - stub0_data[5] + NET stub0_data[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1326240 360 ) N ;
    - stub0_data[4] + NET stub0_data[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1345440 360 ) N ;
    - stub0_data[3] + NET stub0_data[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1364640 360 ) N ;
    - stub0_data[2] + NET stub0_data[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1383840 360 ) N ;
    - stub0_data[1] + NET stub0_data[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1403040 360 ) N ;
    - stub0_data[0] + NET stub0_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1422240 360 ) N ;
    - stub0_valid + NET stub0_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1441440 360 ) N ;
    - stub0_ready + NET stub0_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1460640 360 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1499040 360 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1518240 360 ) N ;
    - cluster_in[63] + NET cluster_in[63] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1556640 360 ) N ;
    - cluster_in[62] + NET cluster_in[62] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1575840 360 ) N ;
    - cluster_in[61] + NET cluster_in[61] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1595040 360 ) N ;
    - cluster_in[60] + NET cluster_in[60] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1614240 360 ) N ;
    - cluster_in[59] + NET cluster_in[59] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1633440 360 ) N ;
    - cluster_in[58] + NET cluster_in[58] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1652640 360 ) N ;
    - cluster_in[57] + NET cluster_in[57] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1671840 360 ) N ;
    - cluster_in[56] + NET cluster_in[56] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1691040 360 ) N ;
    - cluster_in[55] + NET cluster_in[55] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1710240 360 ) N ;
    - cluster_in[54] + NET cluster_in[54] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1729440 360 ) N ;
    - cluster_in[53] + NET cluster_in[53] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1748640 360 ) N ;
    - cluster_in[52] + NET cluster_in[52] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1767840 360 ) N ;
    - cluster_in[51] + NET cluster_in[51] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1787040 360 ) N ;
    - cluster_in[50] + NET cluster_in[50] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1806240 360 ) N ;
    - cluster_in[49] + NET cluster_in[49] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1825440 360 ) N ;
    - cluster_in[48] + NET cluster_in[48] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1844640 360 ) N ;
    - cluster_in[47] + NET cluster_in[47] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1863840 360 ) N ;
    - cluster_in[46] + NET cluster_in[46] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1883040 360 ) N ;
    - cluster_in[45] + NET cluster_in[45] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1902240 360 ) N ;
    - cluster_in[44] + NET cluster_in[44] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1921440 360 ) N ;
    - cluster_in[43] + NET cluster_in[43] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1940640 360 ) N ;
    - cluster_in[42] + NET cluster_in[42] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1959840 360 ) N ;
    - cluster_in[41] + NET cluster_in[41] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1979040 360 ) N ;
    - cluster_in[40] + NET cluster_in[40] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 1998240 360 ) N ;
    - cluster_in[39] + NET cluster_in[39] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2017440 360 ) N ;
    - cluster_in[38] + NET cluster_in[38] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2036640 360 ) N ;
    - cluster_in[37] + NET cluster_in[37] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2055840 360 ) N ;
    - cluster_in[36] + NET cluster_in[36] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2075040 360 ) N ;
    - cluster_in[35] + NET cluster_in[35] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2094240 360 ) N ;
    - cluster_in[34] + NET cluster_in[34] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2113440 360 ) N ;
    - cluster_in[33] + NET cluster_in[33] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2132640 360 ) N ;
    - cluster_in[32] + NET cluster_in[32] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2151840 360 ) N ;
    - cluster_in[31] + NET cluster_in[31] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2171040 360 ) N ;
    - cluster_in[30] + NET cluster_in[30] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2190240 360 ) N ;
    - cluster_in[29] + NET cluster_in[29] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2209440 360 ) N ;
    - cluster_in[28] + NET cluster_in[28] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2228640 360 ) N ;
    - cluster_in[27] + NET cluster_in[27] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2247840 360 ) N ;
    - cluster_in[26] + NET cluster_in[26] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2267040 360 ) N ;
    - cluster_in[25] + NET cluster_in[25] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2286240 360 ) N ;
    - cluster_in[24] + NET cluster_in[24] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2305440 360 ) N ;
    - cluster_in[23] + NET cluster_in[23] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2324640 360 ) N ;
    - cluster_in[22] + NET cluster_in[22] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2343840 360 ) N ;
    - cluster_in[21] + NET cluster_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2363040 360 ) N ;
    - cluster_in[20] + NET cluster_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2382240 360 ) N ;
    - cluster_in[19] + NET cluster_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2401440 360 ) N ;
    - cluster_in[18] + NET cluster_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2420640 360 ) N ;
    - cluster_in[17] + NET cluster_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2439840 360 ) N ;
    - cluster_in[16] + NET cluster_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2459040 360 ) N ;
    - cluster_in[15] + NET cluster_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2478240 360 ) N ;
    - cluster_in[14] + NET cluster_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2497440 360 ) N ;
    - cluster_in[13] + NET cluster_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2516640 360 ) N ;
    - cluster_in[12] + NET cluster_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2535840 360 ) N ;
    - cluster_in[11] + NET cluster_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2555040 360 ) N ;
    - cluster_in[10] + NET cluster_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2574240 360 ) N ;
    - cluster_in[9] + NET cluster_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2593440 360 ) N ;
    - cluster_in[8] + NET cluster_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2612640 360 ) N ;
    - cluster_in[7] + NET cluster_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2631840 360 ) N ;
    - cluster_in[5] + NET cluster_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2651040 360 ) N ;
    - cluster_in[6] + NET cluster_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2670240 360 ) N ;
    - cluster_in[4] + NET cluster_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2689440 360 ) N ;
    - cluster_in[3] + NET cluster_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2708640 360 ) N ;
    - cluster_in[2] + NET cluster_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2727840 360 ) N ;
    - cluster_in[1] + NET cluster_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2747040 360 ) N ;
    - cluster_in[0] + NET cluster_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2766240 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2804640 2101320 ) S ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2823840 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2843040 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2862240 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2881440 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2900640 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2919840 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2939040 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2958240 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2977440 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 2996640 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3015840 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3035040 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3054240 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3073440 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3092640 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3111840 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3131040 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3150240 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 3169440 360 ) N ;
END PINS
END DESIGN
