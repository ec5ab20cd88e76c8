# ============================================================================
# layout_mem64_r10b.tcl: trial, ends by bank, levels balanced
# ============================================================================

source flow/layout_mem64_mirrored.tcl

set memory_clock_reach 10
set cts_balance_levels 1
