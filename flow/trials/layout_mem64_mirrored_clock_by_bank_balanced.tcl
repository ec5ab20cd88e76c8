# ============================================================================
# layout_mem64_mirrored_clock_by_bank_balanced.tcl: trial M2c, levels balanced
# ============================================================================

source flow/trials/layout_mem64_halves_mirrored.tcl

set memory_clock_reach 10
set cts_balance_levels 1
