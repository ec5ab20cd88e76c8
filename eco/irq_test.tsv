# ============================================================================
# irq_test.tsv: gate patch of release 2.3 on spare cells
# ============================================================================
# spare: a spare cell, the function it takes and the nets of its pins; pins
#        not named stay on their tie cell.
# move:  a base pin taken off its net and put on another.
# dead:  a base gate that the patch leaves without loads.
# Nets named eco_irq_* and eco_write_* are new; every other net is release
# 2.2's. The flop holds FORCE and joins chain 6 between word_q[9] and
# word_q[8]. The last spare and move keep write_done low while hresetn is
# low, so that no register takes a write whose data phase ends in reset.
#
# row	instance	kind	function	pins
spare	spare_3_1_flop0	SDFH	FORCE, scan link from word_q[9] to word_q[8]	CLK=clknet_leaf_44_hclk D=eco_irq_force_next SE=net5577 SI=_00229_ QN=eco_irq_force_n
spare	spare_3_1_inv0	INV	FORCE	A=eco_irq_force_n Y=eco_irq_force
spare	spare_3_2_buf0	BUF	not word_q[0], for the new gates	A=net4603 Y=eco_irq_word_0_n
spare	spare_4_2_nor0	NOR2	word_q == 8 or 9	A=eco_release_word_9_3_miss B=_08821_ Y=eco_irq_word_8_9
spare	spare_3_2_nand0	NAND2	no write of word 8 or 9	A=_10458_ B=eco_irq_word_8_9 Y=eco_irq_write_8_9_n
spare	spare_3_2_nor1	NOR2	write of word 9	A=eco_irq_write_8_9_n B=eco_irq_word_0_n Y=eco_irq_write
spare	spare_3_1_inv1	INV	no write of word 9	A=eco_irq_write Y=eco_irq_write_n
spare	spare_3_2_aoi0	AOI22	not (hwdata[0] if written, else FORCE)	A1=eco_irq_write A2=net4046 B1=eco_irq_write_n B2=eco_irq_force Y=eco_irq_mux_n
spare	spare_3_2_nor0	NOR2	FORCE next value, reset low	A=_11407_ B=eco_irq_mux_n Y=eco_irq_force_next
spare	spare_4_1_nor1	NOR2	not (irq next value or FORCE next value)	A=_41561_ B=eco_irq_force_next Y=eco_irq_next_n
spare	spare_4_1_inv0	INV	irq next value or FORCE next value	A=eco_irq_next_n Y=eco_irq_next
spare	spare_4_2_nand0	NAND2	no read of word 8 or 9	A=eco_release_active_read B=eco_irq_word_8_9 Y=eco_irq_read_8_9_n
spare	spare_4_1_aoi0	AOI22	word_q[0] and not FORCE	A1=eco_irq_word_0_n A2=eco_irq_word_0_n B1=eco_irq_force B2=eco_irq_force Y=eco_irq_odd_unforced
spare	spare_4_1_oai0	OAI22	hrdata[0] before its port buffer	A1=_08910_ A2=_08910_ B1=eco_irq_read_8_9_n B2=eco_irq_odd_unforced Y=net3666
spare	spare_3_1_oai0	OAI22	write_q and not reset, for write_done	A1=_07507_ A2=_11407_ B1=_07507_ B2=_11407_ Y=eco_write_live
move	spare_3_0_aoi0/A1	-	haddr[4:3] == 0 for words 8 and 9	eco_release_haddr_3_2_set -> net3406
move	spare_3_0_aoi0/A2	-	haddr[4:3] == 0 for words 8 and 9	eco_release_haddr_3_2_set -> net3406
move	u_register_file.word_q[8]$_SDFFE_PP0P_/SI	-	scan input from FORCE	_00229_ -> eco_irq_force_n
move	_42208_/Y	-	replaced by spare_4_1_oai0	net3666 -> -
move	u_register_file.irq$_SDFF_PP0_/D	-	irq next value or FORCE next value	_41561_ -> eco_irq_next
move	spare_3_0_nand1/Y	-	left without loads by the moves of spare_3_0_aoi0	eco_release_haddr_3_2_set -> -
move	_43915_/B	-	write_done low in reset	_10457_ -> eco_write_live
dead	_42208_	INV	hrdata[0] inverter before its port buffer	A=_08910_
dead	spare_3_0_nand1	NAND2	haddr[3:2] != 0 of release 2.2	A=_11382_ B=_11383_
