# ============================================================================
# layout_mem64_r10.tcl: trial, memory clock ends by bank
# ============================================================================

source flow/layout_mem64_mirrored.tcl

set memory_clock_reach 10
