# ============================================================================
# release_reg.tsv: gate patch of the RELEASE register on spare cells
# ============================================================================
# spare: a spare cell, the function it takes and the nets of its pins; pins
#        not named stay on their tie cell.
# move:  a base pin taken off its net and put on another.
# dead:  a base gate that the patch leaves without loads.
# Nets named eco_release_* are new; every other net is release 2.1's.
#
# row	instance	kind	function	pins
spare	spare_3_0_nor0	NOR2	haddr[7:6] == 0	A=net3409 B=net3410 Y=eco_release_haddr_7_6_zero
spare	spare_3_0_nor1	NOR2	haddr[9:8] == 0	A=net3411 B=net3412 Y=eco_release_haddr_9_8_zero
spare	spare_3_0_nand0	NAND2	haddr[9:6] != 0	A=eco_release_haddr_7_6_zero B=eco_release_haddr_9_8_zero Y=eco_release_haddr_9_6_set
spare	spare_3_0_oai0	OAI22	not (haddr[11:10] == 0 and haddr[5])	A1=_11378_ A2=_11378_ B1=net3408 B2=net3408 Y=eco_release_haddr_11_10_5_miss
spare	spare_3_0_nand1	NAND2	haddr[3:2] != 0	A=_11382_ B=_11383_ Y=eco_release_haddr_3_2_set
spare	spare_3_0_aoi0	AOI22	haddr[4:2] == 0	A1=eco_release_haddr_3_2_set A2=eco_release_haddr_3_2_set B1=net3407 B2=net3407 Y=eco_release_haddr_4_2_zero
spare	spare_3_1_nor0	NOR2	haddr[11:5] == word 8	A=eco_release_haddr_9_6_set B=eco_release_haddr_11_10_5_miss Y=eco_release_haddr_11_5_match
spare	spare_3_1_aoi0	AOI22	not (word 8 or a mapped word)	A1=eco_release_haddr_11_5_match A2=eco_release_haddr_4_2_zero B1=_11396_ B2=_11396_ Y=eco_release_unmapped
spare	spare_3_0_inv0	INV	word 8 or a mapped word	A=eco_release_unmapped Y=eco_release_mapped
spare	spare_3_1_nor1	NOR2	active_q and not write_q	A=_07506_ B=_10457_ Y=eco_release_active_read
spare	spare_3_1_nand0	NAND2	not (word_q[9:4] == 0 and word_q[3])	A=_09699_ B=net98 Y=eco_release_word_9_3_miss
spare	spare_3_1_nand1	NAND2	not (word_q[2:0] == 0)	A=_00222_ B=_08318_ Y=eco_release_word_2_0_miss
spare	spare_4_1_nor0	NOR2	word_q == 8	A=eco_release_word_9_3_miss B=eco_release_word_2_0_miss Y=eco_release_word_match
spare	spare_4_1_nand0	NAND2	no RELEASE read	A=eco_release_word_match B=eco_release_active_read Y=eco_release_read_n
spare	spare_4_1_nand1	NAND2	hrdata[1] before its port buffer	A=_08949_ B=eco_release_read_n Y=eco_release_hrdata_1
spare	spare_4_1_buf0	BUF	drives hrdata[1] to its port buffer	A=eco_release_hrdata_1 Y=net3677
spare	spare_4_0_nand0	NAND2	hrdata[9] before its port buffer	A=_09178_ B=eco_release_read_n Y=net3697
move	_44854_/B	-	mapped word into address error	_11396_ -> eco_release_mapped
move	_42248_/Y	-	replaced by spare_4_1_nand1 and spare_4_1_buf0	net3677 -> -
move	rebuffer3318/Y	-	replaced by spare_4_0_nand0	net3697 -> -
dead	_42248_	INV	hrdata[1] inverter before its port buffer	A=_08949_
dead	rebuffer3318	INV	hrdata[9] inverter before its port buffer	A=_09178_
