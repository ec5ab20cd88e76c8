# ============================================================================
# layout_mem64_halves_abutting.tcl: memory derivative, halves abutting
# ============================================================================
# The high half of each bank exactly 42.000 um (875 M4 pitches) above the
# low one, in the same orientation. The router leaves the high half's
# lowest pin under the wide metal spacing of the low half's obstruction.

source flow/layout_mem64.tcl

set half_gap    0.0
set half_mirror 0
