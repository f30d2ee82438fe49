# Release 2.1 reconnection table: instance, pin, new net, net before (- for an open output)
# Derived from the 2.0 top's final netlist (runs/release_2_1.rst); applied by flow/eco_metal.tcl

# Address match of clear_counters (0x4F) and revision (0x4E): addr[7:4] == 4 (net5543) with addr[3:0] == F (_01065_) or E (_01060_)
spare_core_20_nand2_2_0	A	net5543	spare_core_20_tielo_3_net
spare_core_20_nand2_2_0	B	_01065_	spare_core_20_tielo_3_net
spare_core_20_nand2_2_0	Y	eco_match_4f_n	-
spare_core_20_nand2_2_1	A	net5543	spare_core_20_tielo_3_net
spare_core_20_nand2_2_1	B	_01060_	spare_core_20_tielo_3_net
spare_core_20_nand2_2_1	Y	eco_match_4e_n	-
spare_core_20_inv_2_1	A	eco_match_4f_n	spare_core_20_tielo_0_net
spare_core_20_inv_2_1	Y	eco_match_4f	-

# All-clear: the surviving write strobe, active low (_00727_), with the 0x4F match; split by two buf_4
spare_core_20_nor2_2_0	A	_00727_	spare_core_20_tielo_2_net
spare_core_20_nor2_2_0	B	eco_match_4f_n	spare_core_20_tielo_3_net
spare_core_20_nor2_2_0	Y	eco_clear_all	-
spare_core_19_buf_4_0	A	eco_clear_all	spare_core_19_tielo_2_net
spare_core_19_buf_4_0	X	eco_clear_all_1	-
spare_core_06_buf_4_0	A	eco_clear_all_1	spare_core_06_tielo_2_net
spare_core_06_buf_4_0	X	eco_clear_all_2	-
spare_core_19_inv_2_0	A	eco_clear_all_1	spare_core_19_tielo_1_net
spare_core_19_inv_2_0	Y	eco_clear_all_n	-

# count_truncated (0x40): clear_n = ~(addr40 & strobe | all-clear) takes the loads of _02269_
spare_core_20_a21oi_1_0	A1	net2910	spare_core_20_tielo_1_net
spare_core_20_a21oi_1_0	A2	net5636	spare_core_20_tielo_1_net
spare_core_20_a21oi_1_0	B1	eco_clear_all	spare_core_20_tielo_1_net
spare_core_20_a21oi_1_0	Y	eco_clear_40_n	-
_07545_	A	eco_clear_40_n	_02269_
_07547_	B	eco_clear_40_n	_02269_
_10326_	B1	eco_clear_40_n	_02269_
_10331_	B1	eco_clear_40_n	_02269_
_10355_	B1	eco_clear_40_n	_02269_
rebuffer5661	A	eco_clear_40_n	_02269_

# count_over_cap (0x41): clear_n = ~(~_02278_ | all-clear) takes the loads of _02278_
spare_core_20_inv_2_0	A	_02278_	spare_core_20_tielo_1_net
spare_core_20_inv_2_0	Y	eco_clear_41	-
spare_core_20_nor2_2_1	A	eco_clear_41	spare_core_20_tielo_3_net
spare_core_20_nor2_2_1	B	eco_clear_all	spare_core_20_tielo_1_net
spare_core_20_nor2_2_1	Y	eco_clear_41_n	-
_07554_	A	eco_clear_41_n	_02278_
_10442_	B1	eco_clear_41_n	_02278_
_10444_	B1	eco_clear_41_n	_02278_
_10457_	B1	eco_clear_41_n	_02278_
rebuffer5662	A	eco_clear_41_n	_02278_
remap5957	B1	eco_clear_41_n	_02278_

# count_fifo0_drop (0x42): clear = ~(_02299_ & ~all-clear) takes the loads of _02300_
spare_core_19_nand2_2_0	A	_02299_	spare_core_19_tielo_3_net
spare_core_19_nand2_2_0	B	eco_clear_all_n	spare_core_19_tielo_3_net
spare_core_19_nand2_2_0	Y	eco_clear_42	-
rebuffer5671	A	eco_clear_42	_02300_
rebuffer6169	A	eco_clear_42	_02300_

# count_fifo1_drop (0x43): clear_n = ~(addr43 & strobe | all-clear) takes the loads of _00803_
spare_core_19_a21oi_1_0	A1	_00801_	spare_core_19_tielo_1_net
spare_core_19_a21oi_1_0	A2	net5627	spare_core_19_tielo_1_net
spare_core_19_a21oi_1_0	B1	eco_clear_all_1	spare_core_19_tielo_1_net
spare_core_19_a21oi_1_0	Y	eco_clear_43_n	-
_10532_	B_N	eco_clear_43_n	_00803_
rebuffer5659	A	eco_clear_43_n	_00803_

# count_framing (0x44): clear_n = ~((addr44 | match 4F) & strobe) takes the loads of _01014_
spare_core_19_o21ai_1_0	A1	net5611	spare_core_19_tielo_0_net
spare_core_19_o21ai_1_0	A2	eco_match_4f	spare_core_19_tielo_0_net
spare_core_19_o21ai_1_0	B1	net5628	spare_core_19_tielo_1_net
spare_core_19_o21ai_1_0	Y	eco_clear_44_n	-
_06290_	B1	eco_clear_44_n	_01014_
_07581_	A	eco_clear_44_n	_01014_
_07998_	B1	eco_clear_44_n	_01014_
_08034_	B1	eco_clear_44_n	_01014_
_10559_	B1	eco_clear_44_n	_01014_
rebuffer5670	A	eco_clear_44_n	_01014_

# count_voided (0x45): clear = ~(_00728_ & ~all-clear) takes the loads of _02309_
spare_core_19_nand2_2_1	A	_00728_	spare_core_19_tielo_3_net
spare_core_19_nand2_2_1	B	eco_clear_all_n	spare_core_19_tielo_3_net
spare_core_19_nand2_2_1	Y	eco_clear_45	-
_07585_	C	eco_clear_45	_02309_
_10582_	B1	eco_clear_45	_02309_
_10584_	B1	eco_clear_45	_02309_
_10585_	A	eco_clear_45	_02309_
rebuffer5665	A	eco_clear_45	_02309_

# count_crossing_lost (0x46): clear_n = ~(~_02316_ | all-clear) takes the loads of _02316_
spare_core_19_inv_2_1	A	_02316_	spare_core_19_tielo_0_net
spare_core_19_inv_2_1	Y	eco_clear_46	-
spare_core_19_nor2_2_0	A	eco_clear_46	spare_core_19_tielo_2_net
spare_core_19_nor2_2_0	B	eco_clear_all_1	spare_core_19_tielo_3_net
spare_core_19_nor2_2_0	Y	eco_clear_46_n	-
_07592_	A	eco_clear_46_n	_02316_
_07593_	B	eco_clear_46_n	_02316_
_10592_	B1	eco_clear_46_n	_02316_
_10601_	B1	eco_clear_46_n	_02316_
_10618_	B1	eco_clear_46_n	_02316_
rebuffer5673	A	eco_clear_46_n	_02316_

# count_reply_overrun (0x47): clear_n = ~(~_02320_ | all-clear) takes the loads of _02320_
spare_core_06_inv_2_0	A	_02320_	spare_core_06_tielo_1_net
spare_core_06_inv_2_0	Y	eco_clear_47	-
spare_core_06_nor2_2_0	A	eco_clear_47	spare_core_06_tielo_2_net
spare_core_06_nor2_2_0	B	eco_clear_all_2	spare_core_06_tielo_3_net
spare_core_06_nor2_2_0	Y	eco_clear_47_n	-
_07596_	A	eco_clear_47_n	_02320_
_07933_	B1	eco_clear_47_n	_02320_
_10425_	B1	eco_clear_47_n	_02320_
_10644_	B1	eco_clear_47_n	_02320_
rebuffer5674	A	eco_clear_47_n	_02320_

# count_filtered (0x48): clear_n = ~(~_04988_ | all-clear) takes the loads of _04988_
spare_core_06_inv_2_1	A	_04988_	spare_core_06_tielo_0_net
spare_core_06_inv_2_1	Y	eco_clear_48	-
spare_core_06_nor2_2_1	A	eco_clear_48	spare_core_06_tielo_3_net
spare_core_06_nor2_2_1	B	eco_clear_all_2	spare_core_06_tielo_1_net
spare_core_06_nor2_2_1	Y	eco_clear_48_n	-
_10265_	B1	eco_clear_48_n	_04988_
_10268_	A	eco_clear_48_n	_04988_
_10271_	B1	eco_clear_48_n	_04988_
_10276_	B1	eco_clear_48_n	_04988_

# revision (0x4E) reads 0x0201: bits 9 and 0 of the reply data, which are 0 at 0x4E, take the match
spare_core_19_nor2_2_1	A	eco_match_4e_n	spare_core_19_tielo_3_net
spare_core_19_nor2_2_1	B	eco_match_4e_n	spare_core_19_tielo_1_net
spare_core_19_nor2_2_1	Y	eco_revision	-
spare_core_19_mux2_1_0	A0	_04274_	spare_core_19_tielo_2_net
spare_core_19_mux2_1_0	A1	eco_revision	spare_core_19_tielo_2_net
spare_core_19_mux2_1_0	S	eco_revision	spare_core_19_tielo_2_net
spare_core_19_mux2_1_0	X	eco_reply_data_0	-
spare_core_19_xor2_1_0	A	_04752_	spare_core_19_tielo_2_net
spare_core_19_xor2_1_0	B	eco_revision	spare_core_19_tielo_2_net
spare_core_19_xor2_1_0	X	eco_reply_data_9	-
u_config.u_reply.q[0]$_DFF_PP0_	D	eco_reply_data_0	_04274_
u_config.u_reply.q[9]$_DFF_PP0_	D	eco_reply_data_9	_04752_
