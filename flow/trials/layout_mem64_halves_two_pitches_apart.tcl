# ============================================================================
# layout_mem64_halves_two_pitches_apart.tcl: arrangement stack of run M1
# ============================================================================
# The high half of each bank above the low one in the same orientation.
# Abutting (42.000 um above) leaves the high half's lowest pin 0.048 um from
# the low half's M4 obstruction, under the wide metal spacing of 0.072 um.
# Two M4 pitches clear both that and the spacing between the obstructions.

source flow/layout_mem64.tcl

set half_gap    0.096
set half_mirror 0
