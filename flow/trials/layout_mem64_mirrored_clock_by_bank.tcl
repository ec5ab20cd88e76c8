# ============================================================================
# layout_mem64_mirrored_clock_by_bank.tcl: trial M2a, memory clock by bank
# ============================================================================

source flow/trials/layout_mem64_halves_mirrored.tcl

set memory_clock_reach 10
