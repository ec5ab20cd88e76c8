# ============================================================================
# write_reset_mem64.tsv: gate patch of the write-in-reset mend in mem64 1.1
# ============================================================================
# spare: a spare cell, the function it takes and the nets of its pins; pins
#        not named stay on their tie cell.
# move:  a base pin taken off its net and put on another.
# The net eco_write_live is new; every other net is mem64 1.0's. _07504_ is
# write_q's QN and _11908_ the register file's reset, high while hresetn is
# low, so write_done is low in reset.
#
# row	instance	kind	function	pins
spare	spare_3_2_nor0	NOR2	write_q and not reset, for write_done	A=_07504_ B=_11908_ Y=eco_write_live
move	_44272_/A	-	write_done low in reset	_11016_ -> eco_write_live
