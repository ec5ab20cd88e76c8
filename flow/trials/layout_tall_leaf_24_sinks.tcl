# ============================================================================
# layout_tall_leaf_24_sinks.tcl: trial A4d, leaf clusters of 24 sinks
# ============================================================================
# Trial A4d of runs/A2_tall_layout.rst section 10. The span of
# flow/layout_tall.tcl is cleared, so that the sink count alone bounds a
# leaf.

source flow/layout_tall.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size     24
set cts_cluster_diameter {}
set hold_cells           {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
