# ============================================================================
# layout_mem64_halves_mirrored.tcl: memory derivative, high halves mirrored
# ============================================================================
# The high half of a bank stands above the low one mirrored north to
# south, so that the address, control and clock pins of both lie together
# in the middle of the bank. The halves' M4 obstructions need the wide
# metal spacing of 0.072 um, and 0.072 um (a pitch and a half) also puts
# the mirrored pins on the M4 tracks.

source flow/layout_mem64.tcl

set half_gap    0.072
set half_mirror 1
