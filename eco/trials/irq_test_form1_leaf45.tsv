# ============================================================================
# irq_test_form1_leaf45.tsv: first form of the 2.3 gate patch, leaf 45
# ============================================================================
# Trial of record E3 (sections 2 and 3): the first form of eco/irq_test.tsv
# with the spare flop's clock on clknet_leaf_45_hclk. Rebuilt with
# make IRQ_TEST=<folder> IRQ_TEST_TABLE=eco/trials/irq_test_form1_leaf45.tsv <folder>/flow/final/indore_vfe.odb
#
# row	instance	kind	function	pins
spare	spare_3_1_flop0	SDFH	FORCE, scan link from word_q[2] to word_q[5]	CLK=clknet_leaf_45_hclk D=eco_irq_force_next SE=net5577 SI=_00222_ QN=eco_irq_force_n
spare	spare_3_1_inv0	INV	FORCE	A=eco_irq_force_n Y=eco_irq_force
spare	spare_3_2_nand0	NAND2	not (word_q[2:1] == 0)	A=_00222_ B=_00221_ Y=eco_irq_word_2_1_miss
spare	spare_3_2_nor0	NOR2	word_q == 8 or 9	A=eco_release_word_9_3_miss B=eco_irq_word_2_1_miss Y=eco_irq_word_8_9
spare	spare_3_2_nand1	NAND2	no write of word 8 or 9	A=_10458_ B=eco_irq_word_8_9 Y=eco_irq_write_8_9_n
spare	spare_3_2_nor1	NOR2	write of word 9	A=eco_irq_write_8_9_n B=net4602 Y=eco_irq_write
spare	spare_3_1_inv1	INV	no write of word 9	A=eco_irq_write Y=eco_irq_write_n
spare	spare_3_2_aoi0	AOI22	not (hwdata[0] if written, else FORCE)	A1=eco_irq_write A2=net4046 B1=eco_irq_write_n B2=eco_irq_force Y=eco_irq_mux_n
spare	spare_4_1_nor1	NOR2	FORCE next value, reset low	A=_11407_ B=eco_irq_mux_n Y=eco_irq_force_next
spare	spare_3_1_oai0	OAI22	irq next value or FORCE next value	A1=_41560_ A2=_41560_ B1=_11407_ B2=eco_irq_mux_n Y=_41561_
spare	spare_4_2_nand0	NAND2	no read of word 8 or 9	A=eco_release_active_read B=eco_irq_word_8_9 Y=eco_irq_read_8_9_n
spare	spare_4_1_aoi0	AOI22	word_q[0] and not FORCE	A1=net4602 A2=net4602 B1=eco_irq_force B2=eco_irq_force Y=eco_irq_odd_unforced
spare	spare_4_1_oai0	OAI22	hrdata[0] before its port buffer	A1=_08910_ A2=_08910_ B1=eco_irq_read_8_9_n B2=eco_irq_odd_unforced Y=net3666
move	spare_3_0_aoi0/A1	-	haddr[4:3] == 0 for words 8 and 9	eco_release_haddr_3_2_set -> net3406
move	spare_3_0_aoi0/A2	-	haddr[4:3] == 0 for words 8 and 9	eco_release_haddr_3_2_set -> net3406
move	u_register_file.word_q[5]$_SDFFE_PP0P_/SI	-	scan input from FORCE	_00222_ -> eco_irq_force_n
move	_42208_/Y	-	replaced by spare_4_1_oai0	net3666 -> -
move	_71221_/Y	-	replaced by spare_3_1_oai0	_41561_ -> -
move	spare_3_0_nand1/Y	-	left without loads by the moves of spare_3_0_aoi0	eco_release_haddr_3_2_set -> -
dead	_42208_	INV	hrdata[0] inverter before its port buffer	A=_08910_
dead	_71221_	INV	irq next-value inverter	A=_41560_
dead	spare_3_0_nand1	NAND2	haddr[3:2] != 0 of release 2.2	A=_11382_ B=_11383_
