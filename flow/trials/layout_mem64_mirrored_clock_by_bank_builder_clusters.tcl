# ============================================================================
# layout_mem64_mirrored_clock_by_bank_builder_clusters.tcl: trial M2b
# ============================================================================

source flow/trials/layout_mem64_halves_mirrored.tcl

set memory_clock_reach   10
set cts_cluster_diameter {}
