# ============================================================================
# layout_tall_builder_clusters.tcl: trial A4c, the two larger hold cells
# ============================================================================
# Trial A4c of runs/A2_tall_layout.rst section 10. flow/layout_tall.tcl now
# holds trial A4e's settings, so the leaf cluster span is cleared here to
# give back run A2's tree.

source flow/layout_tall.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size     {}
set cts_cluster_diameter {}
set hold_cells           {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
