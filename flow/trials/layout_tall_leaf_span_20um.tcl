# ============================================================================
# layout_tall_leaf_span_20um.tcl: trial A4e, leaf clusters 20 um across
# ============================================================================
# Trial A4e of runs/A2_tall_layout.rst section 10, whose settings
# flow/layout_tall.tcl took over. They are set again here, so that the
# trial stays as it was if the tall settings change.

source flow/layout_tall.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_cluster_size     {}
set cts_cluster_diameter 20
set hold_cells           {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
