# ============================================================================
# layout_tall_macros_north.tcl: tall outline, all six macros at the north edge
# ============================================================================
# The arrangement that the tall derivative was compared against
# (runs/A1_tall_arrangements.rst). The channels are narrowed towards the
# width that the 65% density rule asks for, so that the tables' column fits
# west of the banks.

source flow/layout_tall.tcl

set macro_arrangement north
set bank_channel      10.0

