# ============================================================================
# layout_mem64_r10db.tcl: trial, builder's own clusters, levels balanced
# ============================================================================

source flow/layout_mem64_mirrored.tcl

set memory_clock_reach   10
set cts_cluster_diameter {}
set cts_balance_levels   1
