# ============================================================================
# layout_mem64_r10d.tcl: trial, ends by bank, builder's own clusters
# ============================================================================

source flow/layout_mem64_mirrored.tcl

set memory_clock_reach   10
set cts_cluster_diameter {}
