# ============================================================================
# layout_tall_leaf_span_15um.tcl: trial A4h, leaf clusters 15 um across
# ============================================================================
# Trial A4h of runs/A2_tall_layout.rst section 10.

source flow/layout_tall.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size     {}
set cts_cluster_diameter 15
set hold_cells           {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
