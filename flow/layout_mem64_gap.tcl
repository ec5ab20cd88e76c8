# ============================================================================
# layout_mem64_gap.tcl: memory derivative, halves apart
# ============================================================================
# The halves of each bank stand 7.68 um apart, so that both keep the
# 2.16 um grid (42.00 + 7.68 = 23 steps) and 3.68 um of rows run east to
# west between their halos, through the bank wall.

source flow/layout_mem64.tcl

set half_gap    7.68
set half_mirror 0
